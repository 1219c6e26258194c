read_db build/flow/finish.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
odb::dbObstruction_create $block $layer 100000 100000 200000 200000
write_db build/h3-badlef/bad.odb
