set block [ord::get_db_block]

# the partition fills the die north of the strip
set partition [$block findInst $block_instance]
if {$partition eq "NULL" || [[$partition getMaster] getName] ne $block_master} {
  error "no $block_master instance $block_instance"
}
place_macro -macro_name $block_instance -location [list 0 $strip_height] -orientation R0 -exact
$partition setPlacementStatus FIRM

# rows are left in the strip alone
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
