set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each flop is rebuilt as the scan flop of the same edge, drive and threshold,
# under its own name. The kit's scan flops have only QN, so a flop that drove
# Q keeps its polarity through an inverter.
set swapped 0
set inverted 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge negated drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL" && $negated eq "N"} {
    [$flop findITerm QN] connect $output
  } elseif {$output ne "NULL"} {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  incr swapped
}
puts "scan swap: $swapped flops, $inverted of them behind an inverter"
if {[llength $unswapped] > 0} {
  error "flops without a scan twin: [join $unswapped {, }]"
}
