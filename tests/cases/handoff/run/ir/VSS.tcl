set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::watts [list "cell_a" "0.0012" "cell_b" "0.0016" "cell_c" "0.0008" "cell_d" "0.0006"]
set ::so::sources [list [list "TopMetal1" [list "490000" "790000" "510000" "810000"]]]
