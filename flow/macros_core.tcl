set block [ord::get_db_block]
set dbu [$block getDefUnits]

# banks by master and index
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $llr_master} {
    set kind llr
  } elseif {$master eq $message_master} {
    set kind message
  } else {
    continue
  }
  if {![regexp {bank_?\\?\[?(\d+)} [$inst getName] -> index]} {
    error "no bank index in [$inst getName]"
  }
  set key "$kind $index"
  if {[dict exists $banks $key]} {
    error "two macros for $key: [$inst getName] and [[dict get $banks $key] getName]"
  }
  dict set banks $key $inst
}
foreach kind {llr message} {
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $banks "$kind $index"]} {
      error "no macro found for $kind bank $index"
    }
  }
}

# a facing pair: the lower bank mirrored so both pin rows face the channel
proc place_pair {pair column_x align column_top} {
  global banks dbu channel_height
  lassign $pair kind lower upper
  set lower_inst [dict get $banks "$kind $lower"]
  set upper_inst [dict get $banks "$kind $upper"]
  set width [expr {[[$lower_inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$lower_inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$align eq "west" ? $column_x : $column_x - $width}]
  set upper_y [expr {$column_top - $height}]
  set lower_y [expr {$upper_y - $channel_height - $height}]
  place_macro -macro_name [$upper_inst getName] -location [list $x $upper_y] -orientation R0
  place_macro -macro_name [$lower_inst getName] -location [list $x $lower_y] -orientation MX
  return $lower_y
}

# two columns from the north edge down
set column_top [expr {$die_height - $macro_top_margin}]
foreach pair $west_column {
  set column_top [expr {[place_pair $pair $macro_edge_margin west $column_top] - $pair_gap}]
}
set column_top [expr {$die_height - $macro_top_margin}]
foreach pair $east_column {
  set column_top [expr {[place_pair $pair [expr {$die_width - $macro_edge_margin}] east $column_top] - $pair_gap}]
}
foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}

# no rows under the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
