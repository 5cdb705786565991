# Floorplan and place the development block (openroad -no_init -exit place.tcl)
set case_dir [file dirname [file normalize [info script]]]
set platform $env(FLOW_HOME)/platforms/asap7
if {[info exists env(PLACED_ODB)]} {
  set placed_odb $env(PLACED_ODB)
} else {
  set placed_odb [file normalize $case_dir/../../../build/tcl_dev/placed.odb]
}

# Libraries
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Netlist
read_verilog $case_dir/regate_dev.v
link_design regate_dev
read_sdc $case_dir/func.sdc

# Floorplan
initialize_floorplan -die_area {0 0 40 50} -core_area {2.16 2.16 37.8 47.79} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_mem -location {27 3.24} -orientation R0
set block [ord::get_db_block]
set mem [$block findInst u_mem]
$mem setPlacementStatus FIRM

# The halo is kept in the database, in database units (1.08 um each side)
$mem setHalo 1080 1080 1080 1080 0
create_blockage -region {6 20 12 26}

# Placement
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.15 -skip_io
detailed_placement
check_placement

# The tool must leave this gate alone whatever its timing
set_dont_touch [get_cells g_keep]

file mkdir [file dirname $placed_odb]
write_db $placed_odb
