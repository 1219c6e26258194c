lassign $argv source port target

set file [open $source]
set text [read $file]
close $file

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]

set ports_open [string first "(" $header]
set names [split [string map {"\n" "" " " ""} [string range $header $ports_open+1 end-2]] ","]
if {$port ni $names} {
  error "$source has no port $port"
}
set names [lsearch -all -inline -not -exact $names $port]
set header "[string range $header 0 $ports_open]\n    [join $names ",\n    "]);"

set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
if {$count != 1} {
  error "$source declares $port $count times"
}

set file [open $target w]
puts -nonewline $file "$header$body"
close $file
