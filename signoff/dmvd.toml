include = "signoff/dmvd.limits.toml"
patience = 4
design = "design.json"

[files]
synth = "build/dmvd/1_synth.v"
odb = "build/dmvd/final.odb"
gds = "build/dmvd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds the test inputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own synchronizer"

# Clocks, resets and test controls come from the SoC through the same buffer as the data ports.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Test mode selects the reset ports past their synchronizers, so the tester drives every reset stage directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers; the tester holds the reset ports steady around each capture"

[[crossing]]
scheme = "synchroniser"
from = ["snap_req_reg", "snap_ack_reg"]
reason = "snapshot request and acknowledge, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["reg_scale[*]_reg"]
to = ["core_scale[*]_reg"]
reason = "The register table holds still from the clk_reg edge before snap_ack rises until snap_ack falls, and the core copies it only on the synchronized acknowledge. A copy that meets a register reset sees the acknowledge fall within its three settle cycles and is taken again."

# Scan ports never shift in functional mode, so they get all but 100 ps of the period there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Zero fields of the port layouts in the Interface document
[[allow]]
what = "unread_input"
names = [
  "cand_data[207]", "cand_data[208]", "cand_data[209]", "cand_data[210]", "cand_data[211]",
  "cand_data[212]", "cand_data[213]", "cand_data[214]", "cand_data[215]", "cand_data[216]",
  "cand_data[217]", "cand_data[218]", "cand_data[219]", "cand_data[220]", "cand_data[221]",
  "cand_data[222]", "cand_data[223]", "cand_data[224]", "cand_data[225]", "cand_data[226]",
  "cand_data[227]", "cand_data[228]", "cand_data[229]", "cand_data[230]", "cand_data[231]",
  "cand_data[232]", "cand_data[233]", "cand_data[234]", "cand_data[235]", "cand_data[236]",
  "cand_data[237]", "cand_data[238]", "cand_data[239]", "cand_data[240]", "cand_data[241]",
  "cand_data[242]", "cand_data[243]", "cand_data[244]", "cand_data[245]", "cand_data[246]",
  "cand_data[247]", "cand_data[248]", "cand_data[249]", "cand_data[250]", "cand_data[251]",
  "cand_data[252]", "cand_data[253]", "cand_data[254]", "cand_data[255]", "win_data[253]",
  "win_data[254]", "win_data[255]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "bits 255:207 of a candidate set, 255:253 of a window beat and 31:16 of a register write are zero fields"

[[allow]]
what = "constant_output"
names = [
  "mv_data[77]", "mv_data[78]", "mv_data[79]", "mv_data[80]", "mv_data[81]", "mv_data[82]",
  "mv_data[83]", "mv_data[84]", "mv_data[85]", "mv_data[86]", "mv_data[87]", "mv_data[88]",
  "mv_data[89]", "mv_data[90]", "mv_data[91]", "mv_data[92]", "mv_data[93]", "mv_data[94]",
  "mv_data[95]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]",
  "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]",
  "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]",
  "reg_rdata[31]"
]
reason = "bits 95:77 of a result beat and 31:16 of a register read are zero fields"

# Own checks, each planted with one defect it must catch
# The layout checks damage a copy of a built database and run from the make target that sign-off's run uses.
# Sign-off's own folders are not carried into a fault's copy. The clock check times the flow's extraction of the
# routed database instead, which gives the same figures as sign-off's SPEFs, and the constraint check reads the
# modes back itself.
[[fault]]
name = "weak_clock_buffer"
build = "openroad -no_init -no_splash -threads 4 -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clock-skew CLOCK_SPEF_SS=build/dmvd/8_eco.spef CLOCK_SPEF_FF=build/dmvd/8_eco.spef"
says = "clk_core skew"
needs = ["build/dmvd/final.odb", "build/dmvd/lib/*.lib", "build/dmvd/8_eco.spef"]

[[fault]]
name = "trunk_on_m5"
build = "openroad -no_init -no_splash -threads 4 -exit tests/faults/trunk_on_m5.tcl"
command = "make check-trunk"
says = "trunk length outside pin access on M5"
needs = ["build/dmvd/final.odb"]

[[fault]]
name = "die_height"
build = "openroad -no_init -no_splash -threads 4 -exit tests/faults/die_height.tcl"
command = "make check-outline"
says = "die aspect"
needs = ["build/dmvd/2_floorplan.odb", "build/dmvd/final.odb"]

[[fault]]
name = "slvt_rows"
build = "openroad -no_init -no_splash -threads 4 -exit tests/faults/slvt_rows.tcl"
command = "make check-slvt"
says = "SLVT share"
needs = ["build/dmvd/final.odb"]

[[fault]]
name = "no_aging_derate"
patch = "tests/faults/no_aging_derate.patch"
command = "bash tests/faults/sdc_readback.sh"
says = "func/SS late cell derate"
needs = ["build/dmvd/final.odb", "build/dmvd/lib/*.lib"]

# check-floorplan and scan-test would otherwise bring the placement up to date first.
[[fault]]
name = "bank_turned"
build = "openroad -no_init -no_splash -threads 4 -exit tests/faults/bank_turned.tcl"
command = "make -o build/dmvd/5_place.odb THREADS=4 check-floorplan"
says = "FAIL macros:bank1:orientation"
needs = ["build/dmvd/2_floorplan.odb", "build/dmvd/5_place.odb"]

[[fault]]
name = "skipped_scan_flop"
build = "python3 tests/faults/skipped_scan_flop.py"
command = "make -o build/dmvd/5_place.odb scan-test"
says = "scan FAILED: 1 of 8 chains"
needs = ["build/dmvd/5_stitch.v", "build/dmvd/reports/scan_chains.tsv"]

[[fault]]
name = "test_hold_waived"
patch = "tests/faults/test_hold_waived.patch"
command = "bash tests/faults/sdc_readback.sh"
says = "hold between clk_core and clk_reg waived"
needs = ["build/dmvd/final.odb", "build/dmvd/lib/*.lib"]

[[fault]]
name = "reset_stage"
patch = "tests/faults/reset_stage.patch"
command = "make check-reset"
says = "reset_x FAILED"

[[fault]]
name = "min5_stage"
patch = "tests/faults/min5_stage.patch"
command = "make check-loop"
says = "loop test FAILED"

[[fault]]
name = "first_any_stuck"
patch = "tests/faults/first_any_stuck.patch"
command = "make check-whitebox"
says = "whitebox FAILED"

[[rebuilt]]
committed = "views/dmvd.lef"
built = "build/dmvd/views/dmvd.lef"

[[rebuilt]]
committed = "views/dmvd_SS.lib"
built = "build/dmvd/views/dmvd_SS.lib"

[[rebuilt]]
committed = "views/dmvd_TT.lib"
built = "build/dmvd/views/dmvd_TT.lib"

[[rebuilt]]
committed = "views/dmvd_FF.lib"
built = "build/dmvd/views/dmvd_FF.lib"
