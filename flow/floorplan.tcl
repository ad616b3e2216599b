source flow/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# OUTLINE
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
# Flops are rebuilt as scan flops before the fences are drawn, so that the
# rebuilt instances are the ones that join them.
source flow/scan_swap.tcl

# MEMORY CLOCK GATES
# A memory's own clock gate drives the macro's clock pin, and the RTL's ICGx1
# gave it a 380 ps edge. Taken at four times the drive here, before
# placement, the gate also stops adding some 190 ps to the memory's clock in
# the placement's timing, which had the repair resize 3,099 lane cells.
set memory_clock_gate ICGx4_ASAP7_75t_R
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(BLOCKS)} {
    continue
  }
  foreach name {clk rclk wclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
        && [llength [[$pin getNet] getITerms]] == 2} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $memory_clock_gate]
    }
  }
}

# MACROS AND PINS
# Pins come second because some follow the macros they feed.
source flow/macros.tcl
source flow/pins.tcl

# ROWS AND TAPS
# Each macro carries its own halo, so the tap step cuts rows by those alone.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 \
  -halo_width_y 0

# SPARE CELLS
source flow/spares.tcl

write_stage 1_floorplan
