# ============================================================================
# synth.tcl
# Trial synthesis of one core module (yosys -c)
# ============================================================================

set top  $::env(CORE_TOP)
set root $::env(CORE_ROOT)
set out  $::env(CORE_OUT)
set lib_dir $out/lib

set libs [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib]

# Read
foreach lib $libs {
  yosys read_liberty -lib $lib
}
yosys read_slang --top $top \
  $root/rtl/poseidon_pkg.sv \
  $root/rtl/clock_gate.sv \
  $root/rtl/modular_adder.sv \
  $root/rtl/state_unit.sv \
  $root/rtl/round_sequencer.sv

# Synthesize
yosys synth -flatten -noabc -top $top

yosys dfflibmap -liberty [lindex $libs 0] -dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFLQ*

# ABC maps onto one merged combinational library
set merged $out/merged/asap7_comb_rvt_ss.lib
file mkdir $out/merged
exec python3 $root/tests/unit/core/merge_liberty.py $merged {*}[lrange $libs 1 end]
# ABC aims below the 937 ps period to leave room for wires and placement
set abc_target 800
set constraint [open $out/abc.constr w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint "set_load 2.0"
close $constraint
yosys abc -D $abc_target -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr -liberty $merged -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys opt_clean -purge

# Report
set stat_libs ""
foreach lib $libs {
  append stat_libs " -liberty $lib"
}
yosys tee -o $out/${top}_stat.txt stat {*}$stat_libs
yosys write_verilog -noattr $out/${top}_netlist.v
yosys write_verilog $out/${top}_netlist_source.v
