set ::so::watts [list "u_slice0" "0.0422" "u_slice1" "0.0422" "u_slice2" "0.0426" "u_slice3" "0.0423"]
