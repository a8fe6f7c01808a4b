# eight balanced chains in columns from west to east, each from the north edge to the south
set chain 0
foreach column [split_balanced [sort_by_x [scan_flops]] 8] {
  stitch_chain [snake_order $column 5.4] "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
