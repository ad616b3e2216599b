array set option {box "" box_lib "" resets "" keep ""}
foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set option($key) $value
}
set top $option(top)
set out_dir $option(out)

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Standard cells come first, since the first file sets the time unit to ps.
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

set macros {}
foreach name {fakeram_256x64 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    lappend macros $lib_dir/$name.lib
}
read_liberty $macros

if {$option(box_lib) ne ""} {
    read_liberty $option(box_lib)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# The layout swaps every flop for its scan twin, so flops without one are barred: DFFHQx4 and DFFLQx4
# (Q outputs), the set/reset flop and the latches. Small cells and scan flops follow the platform's list.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
flow_source $platform/setRC.tcl
set_thread_count 4

# SOURCES
set sources {}
set channel [open $option(files)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $channel

# A report run keeps the named units in place, so that cells can be counted by unit. The build of the
# netlist that the layout takes keeps none.
if {$option(keep) ne ""} {
    set_keep_hierarchy -in_place {*}$option(keep)
}

if {$option(box) ne ""} {
    read_rtl -top $top -blackbox $option(box) -ignore_assertions $sources
} else {
    read_rtl -top $top -ignore_assertions $sources
}

# REGISTERS
# Registers keep their names and polarity so that equivalence and sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $option(resets)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# The instantiated clock gates stay, also where one is open in every state that synthesis can see.
set_dont_touch [get_cells -hierarchical *u_icg*]

# BUILD
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.txt
write_hints $out_dir/hints

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
if {$option(keep) ne ""} {
    report_cell_usage > $out_dir/units.txt
}
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
