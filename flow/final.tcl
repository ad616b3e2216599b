source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/checks.tcl

# TECHNOLOGY AND CELLS
read_physical_views
read_db $build_dir/[expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}].odb
set block [ord::get_db_block]

# FILL
# Plain fillers only, of every threshold flavour, since a gap takes the filler
# of the implant beside it. Decap cells placed after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# Every site of every row must hold a cell, so that each n-well reaches a tap.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($row_area - $cell_area) > 1e-6 * $row_area} {
  error "rows are not filled: [expr {($row_area - $cell_area) / [$block getDefUnits] ** 2}] um2 left"
}
puts "fill: every row site holds a cell"

# STAGE CHECKS
check_supply_pins

# OUTPUTS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# PARASITICS
# The hand-off SPEF, which the views and flat timing also read, comes from
# OpenROAD's extraction, as in the routed stages and at sign-off.
set ::env(EXTRACT_DEF) $build_dir/6_final.def
set ::env(EXTRACT_SPEF) $build_dir/6_final.spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
  > $build_dir/logs/6_final_extraction.log 2>@1

# GDS
# The layout is streamed from the DEF, with the kit's cell drawings merged in.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MEMORIES) {
  lappend lefs $platform_dir/lef/$memory.lef
}
lappend lefs {*}[glob -nocomplain {*}$::env(BLOCK_LEFS)]
set arguments [list --def $build_dir/6_final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --output $build_dir/6_final.gds]
foreach lef $lefs {
  lappend arguments --lef [file normalize $lef]
}
foreach vt {R L SL} {
  lappend arguments --gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach block $::env(BLOCKS) {
  lappend arguments --block-gds [file normalize build/$block/6_final.gds]
}
puts [exec $::env(PYTHON_EXE) flow/merge_gds.py {*}$arguments 2>@1]
