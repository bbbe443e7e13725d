# Write the SDF of one level at one corner from its final netlist and
# sign-off's parasitics (OpenSTA). Run by tests/clkphase/run_netlist.sh.

set level   $::env(SDF_LEVEL)
set corner  $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_SPEF)
set out     $::env(SDF_OUT)

# The kit's cell views of this corner in RVT, LVT and SLVT
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only
read_liberty $nldm/fakeregfile_64x64.lib
# The top sees the partition through its routed timing view of this corner
if {$level eq "lrx_top"} {
  read_liberty $::env(SDF_LINK_LIB)
}

read_verilog $netlist
link_design $level
read_spef $spef

# Stop where a loaded pin has no parasitics: the SPEF would not match
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found|^$} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_fanout -from $pin -flat -levels 1]] > 1} {
    incr unannotated
  }
}
puts "write_sdf $level $corner: $unannotated loaded pins without parasitics"
if {$unannotated > 0} {
  error "$unannotated loaded pins have no parasitics"
}

write_sdf -divider . -digits 4 -no_timestamp $out
puts "write_sdf $level $corner: wrote $out"
