set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::watts [list "cell_a" "0.0012" "cell_b" "0.0016" "cell_c" "0.0008" "cell_d" "0.0006"]
set ::so::sources [list [list "TopMetal2" [list "490000" "190000" "510000" "210000"]]]
