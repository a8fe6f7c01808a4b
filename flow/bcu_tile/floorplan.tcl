set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

# SRAMs by role
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::sram_master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set sram [dict create]
dict for {role pattern} $sram_patterns {
  dict set sram $role [find_sram $pattern]
}
set sram_width [ord::dbu_to_microns [[[dict get $sram bank0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[dict get $sram bank0] getMaster] getHeight]]

# SRAM pins sit on M4 tracks, 48 nm apart
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# lane 0 buffers on the west edge, pins facing east
set high_y [on_track [expr {$core_top - $sram_height}]]
set low_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
place_macro -macro_name [[dict get $sram buffer0a] getName] -location [list $core_left $low_y] -orientation MY -exact
place_macro -macro_name [[dict get $sram buffer0b] getName] -location [list $core_left $high_y] -orientation MY -exact

# lane 1 buffers on the east edge, pins facing west
set east_x [expr {$core_right - $sram_width}]
place_macro -macro_name [[dict get $sram buffer1a] getName] -location [list $east_x $low_y] -orientation R0 -exact
place_macro -macro_name [[dict get $sram buffer1b] getName] -location [list $east_x $high_y] -orientation R0 -exact

# constant banks back to back in the centre
set bank_y [on_track [expr {$middle_y - $sram_height / 2}]]
set bank_x [expr {round(($middle_x - $sram_width - $core_left) / 0.054) * 0.054 + $core_left}]
place_macro -macro_name [[dict get $sram bank0] getName] -location [list $bank_x $bank_y] -orientation R0 -exact
place_macro -macro_name [[dict get $sram bank1] getName] -location [list [expr {$bank_x + $sram_width}] $bank_y] -orientation MY -exact

# channels in front of the pin edges
foreach inst [dict values $sram] {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set pin_x [ord::dbu_to_microns [[[$inst findITerm clk] getBBox] xMin]]
  if {abs($pin_x - $left) < abs($pin_x - $right)} {
    set inner [expr {$left - $pin_keepout}]
    set outer [expr {$inner - $pin_channel}]
  } else {
    set inner [expr {$right + $pin_keepout}]
    set outer [expr {$inner + $pin_channel}]
  }
  create_blockage -region [list [expr {min($inner, $outer)}] $bottom [expr {max($inner, $outer)}] $top] -soft
}

# rows stop short of each pin edge and each macro's top and bottom
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $pin_keepout -halo_width_y $macro_halo_y

# pins, evenly on M5 tracks between two x positions
proc place_edge_pins {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set y [expr {$edge eq "north" ? $::die_height - 0.096 : 0.096}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

proc bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set quarter [expr {$die_width / 4}]
set middle [expr {$die_width / 2}]
place_edge_pins clk north [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# north edge, residues toward the input stage in the centre and commands to either side
set north_west [concat scan_in\[0\] bc_reset bc_valid [bits bc_cmd 0 1] [bits bc_addr 0 7] scan_in\[1\] [bits bc_data 0 15] scan_in\[2\]]
set north_centre_west [concat [bits in_data 0 15] scan_in\[3\] in_valid]
set north_centre_east [concat in_ready scan_in\[4\] [bits in_data 16 31]]
set north_east [concat scan_in\[5\] [bits bc_data 16 31] scan_in\[6\] scan_en scan_in\[7\]]
place_edge_pins $north_west north 1.0 [expr {$quarter - 0.5}]
place_edge_pins $north_centre_west north $quarter [expr {$middle - 0.5}]
place_edge_pins $north_centre_east north [expr {$middle + 0.5}] [expr {$middle + $quarter}]
place_edge_pins $north_east north [expr {$middle + $quarter + 0.5}] [expr {$die_width - 1.0}]

# south edge, results from the output stage in the centre
set south_west [concat scan_out\[0\] scan_out\[1\] [bits out_data 0 7] scan_out\[2\] [bits out_data 8 15] scan_out\[3\] out_valid]
set south_east [concat st_stall scan_out\[4\] [bits out_data 16 23] scan_out\[5\] [bits out_data 24 31] scan_out\[6\] scan_out\[7\]]
place_edge_pins $south_west south [expr {$die_width / 8}] [expr {$middle - 0.5}]
place_edge_pins $south_east south [expr {$middle + 0.5}] [expr {$die_width * 7 / 8}]
