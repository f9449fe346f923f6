# Fieldfare sign-off

include = "signoff/fieldfare.limits.toml"
design = "design.json"

# Twice every tool's time-out: in run b09 Magic's extraction for LVS took 31
# of its 60 minutes, and the metal fill now adds dummy pieces of drawn metal
patience = 2

[vars]
synth = "build/fieldfare/1_synth.v"
odb = "build/fieldfare/6_final.odb"
gds = "build/fieldfare/6_final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# Corners, with the pad ring's own views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The kit's extra rules (its maximal deck) are left out, as a release of
# over 10,000 cells leaves them out: one of its parts ran for over two hours
# on this die, flat and on one thread. The sign-off prints this on every run.
#
# The kit's rule TM2.bR asks for 5 um of TopMetal2 space beside a line wider
# than 5 um over a parallel run of more than 50 um. The kit's deck draws it
# as the separation of TopMetal2 from its own wide part, and KLayout's
# shielding then hides two wide lines side by side, such as the core ring's
# VDD and VSS lines on TopMetal2: run on scripts/check_topmetal2_deck.py's
# layout (its --table=topmetal2, flat), the kit's deck marks a wide line
# beside a narrow one and not two wide lines 4 um apart. signoff/topmetal2.drc
# checks the rule without shielding as the design's own deck (item
# own/topmetal2/TM2.bR), and the self-test runs it on lines that break the
# rule and lines that keep it.
[decks]
extra_rules = false
own = ["signoff/topmetal2.drc"]

# Power and static drop over the search of the workload run, the sustained correlation workload of
# the requirements' Power section, between the search start and end that the run prints
[power]
from_ns = "search_start_ns"
to_ns = "search_end_ns"

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64_model.sv"]

# Output pads at the board load
[[timing.macro_pin]]
name = ["*u_pad_scan_out_*/pad", "*u_pad_jtag_tdo*/pad", "*u_pad_spi_miso*/pad", "*u_pad_st_*/pad"]
reason = "sg13g2_IOPadOut16mA limits its pad pin to 2.1 pF, below the 5 pF board load that its delay tables reach"

# SRAM read data
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, a limit that no load meets; the flow reads 0.064 pF, the value meant in farads"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan test the reset synchronizers pass rst_n straight to every register, and the tester moves it only with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["pix_data", "pix_lval", "pix_fval"]
modes = ["shift", "capture"]
reason = "in scan test the tester holds the pixel inputs steady through every capture pulse and moves them only between shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and releases through reset_sync in clk and in pix_clk"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset is asynchronous as IEEE 1149.1 defines it, and the board releases it with TMS high or TCK stopped, so the controller stays in Test-Logic-Reset whichever edge the release meets"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "asynchronous SPI pins, each through its own sync_2ff bit in clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_capture*word_toggle*", "*u_capture*begin_toggle*", "*u_capture*complete_toggle*", "*u_capture*abort_toggle*"]
reason = "word and frame toggles from pix_clk, each through sync_2ff in clk"

[[crossing]]
scheme = "qualified"
from = ["*u_capture*word_data*", "*u_capture*word_addr*"]
reason = "pixel word and address, held in pix_clk for eight pixels and taken in clk when the synchronized word toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["*u_regs*capture_en*", "*u_regs*roi_request*", "*u_capture*roi_acknowledge*"]
reason = "CAPTURE_EN and the ROI origin's request toggle through sync_2ff in pix_clk, and its acknowledge toggle back through sync_2ff in clk"

[[crossing]]
scheme = "qualified"
from = ["*u_regs*roi_held*"]
reason = "committed ROI origin, held in clk from its request toggle until the acknowledge returns and taken in pix_clk when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tap*results_stale*"]
reason = "self-test request from jtag_tck through sync_2ff in clk, four-phase with the acknowledge. The TAP's bist_request and results_stale are set by the request and cleared by the acknowledge alike, so synthesis merges them and keeps the name results_stale"

[[crossing]]
scheme = "synchroniser"
from = ["*u_mbist*bist_acknowledge*", "*u_mbist*bist_running*", "*u_mbist*bist_done*"]
reason = "self-test acknowledge, running and done from clk through sync_2ff in jtag_tck, and running into pix_clk to stop capture"

[[crossing]]
scheme = "qualified"
from = ["*u_roi*fail*", "*u_tmpl*fail*"]
reason = "self-test results, held once done is set and taken in jtag_tck only while the synchronized done is set"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from clk to pix_clk flops has a lockup latch, open while clk is low, so that the step holds through the skew between the two trees in shift"
