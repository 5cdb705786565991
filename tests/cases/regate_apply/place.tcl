# Place the apply case by hand, with every site outside the listed windows
# under a placement blockage.
set platform $env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $here/regate_apply.v
link_design regate_apply

initialize_floorplan -die_area {0 0 28.08 10.8} -core_area {2.16 2.16 25.92 8.64} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Pins
set pins {
  clk_a 0 3.0  clk_b 0 4.0  scan_en 0 5.0  en_p 0 6.0  en_q 0 7.0  en_b 0 8.0
  en_l 0 8.5  din_a 0 9.0  din_b 0 10.0  din_k 0 1.0  din_s 0 1.5  din_r 0 2.0
  din_t 0 2.5  din_u 0 0.5
  dout_p 28.08 3.0  dout_q 28.08 4.0  dout_x 28.08 5.0  dout_c 28.08 6.0  dout_b 28.08 7.0
}
foreach {name x y} $pins {
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.072 0.072} -force_to_die_boundary
}

# Cells, each row's cells abutting from the given x (lower-left corners)
# Row 4 holds gate p packed between its registers. Rows 8, 16 (right end)
# and 20 hold free windows of 2.16 um, narrower than any DC gate cell.
set row_cells {
  0  4.32  {k bs s br r t bu u}
  4  4.32  {nl gp nr}
  12 4.32  {gq q0 q1 q2 q3 gl}
  16 4.32  {l c gx x0 x1}
  16 12.96 {gb b0 b1}
}
set free_windows {
  8  4.32  2.16
  16 22.68 2.16
  20 12.96 2.16
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [$core xMax]
set row_height [ord::microns_to_dbu 0.27]
set windows {}
foreach {row x names} $row_cells {
  set left [ord::microns_to_dbu $x]
  set position $left
  set y [expr {[$core yMin] + $row * $row_height}]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setLocation $position $y
    $inst setPlacementStatus PLACED
    incr position [[$inst getMaster] getWidth]
  }
  dict lappend windows $row [list $left $position]
}
foreach {row x width} $free_windows {
  set left [ord::microns_to_dbu $x]
  dict lappend windows $row [list $left [expr {$left + [ord::microns_to_dbu $width]}]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "instance [$inst getName] has no location"
  }
}

# Blockages over every site outside the windows
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {[$core yMin] + $row * $row_height}]
  set edge $x0
  set spans [expr {[dict exists $windows $row] ? [lsort -integer -index 0 [dict get $windows $row]] : {}}]
  foreach span $spans {
    lassign $span left right
    if {$left > $edge} {
      odb::dbBlockage_create $block $edge $y $left [expr {$y + $row_height}]
    }
    set edge $right
  }
  if {$edge < $x1} {
    odb::dbBlockage_create $block $edge $y $x1 [expr {$y + $row_height}]
  }
}

detailed_placement
check_placement -verbose
write_db $env(REGATE_APPLY_DB)
