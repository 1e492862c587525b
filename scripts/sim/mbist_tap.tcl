# ============================================================================
# mbist_tap.tcl
# Memory BIST through the TAP, with and without a fault
# ============================================================================

source [file join [file dirname [info script]] netsim.tcl]
netsim::start MBIST

set design [lindex $argv 0]
set netlist [netsim::netlist $design]
set instances [netsim::read_netlist $netlist]
netsim::note "netlist $netlist, $instances instances"

set twiddle [netsim::instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $twiddle] != 1} {
  netsim::fail "expected one twiddle macro, found [llength $twiddle]"
}
set flops [netsim::annotate_flops [file join $netsim::build mbist_annotate.svh]]

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The good run uses the kit models of all four macro types. The faulty run
# replaces the twiddle macro (FAIL bit 8, its only instance) by a model with
# one stuck bit.
set common [list [file join $netsim::here mbist_tap_tb.sv] [file join $netsim::here bondpad_70x70.v] $netlist]
set options [list -s mbist_tap_tb -I $netsim::build]

set faulty_files [concat $common [list [file join $netsim::here twiddle_macro_stuck.v]] \
                    [netsim::kit_models RM_IHPSG13_1P_256x64_c2_bm_bist]]
set good_image [netsim::compile mbist_good [concat $common [netsim::kit_models]] $options]
set faulty_image [netsim::compile mbist_stuck $faulty_files $options]
set good_run [netsim::launch $good_image 280]
set faulty_run [netsim::launch $faulty_image 280 [list +expect_fail=100]]

set good [netsim::collect mbist_good $good_run 280]
netsim::note "all macros: [lsearch -inline $good "status *"]"
netsim::note "all macros: [lsearch -inline $good "run ended *"]"
set faulty [netsim::collect mbist_stuck $faulty_run 280]
netsim::note "stuck twiddle bit: [lsearch -inline $faulty "status *"]"

netsim::pass "11 macro bits pass March C- through the TAP, and a stuck bit in the twiddle macro sets FAIL bit 8 alone ($flops flip-flops annotated)"
