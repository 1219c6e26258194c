set die_size {3000.0 1000.0}
