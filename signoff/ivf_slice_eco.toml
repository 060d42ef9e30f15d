# Sign-off configuration of ivf_slice release 1.1, the vector count ECO on the release 1.0 database

include = ["signoff/ivf_slice.limits.toml", "signoff/ivf_slice.power.toml", "signoff/ivf_slice_eco.frozen.toml"]
design = "build/ivf_slice_eco/design.json"
name = "ivf_slice_eco"

# Large flat block with 12 macros
patience = 4

[vars]
stage = "6_final"
build = "build/ivf_slice_eco"
src = "build/ivf_slice_eco/src"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

# What the ECO keeps from release 1.0
# The [frozen] table is in signoff/ivf_slice_eco.frozen.toml, written by scripts/eco_frozen_list.tcl: its start is the
# release 1.0 final database, which make builds in build/ivf_slice, and its exceptions are the cells that the ECO's
# placement and repair stage added, resized, moved or removed, so that the check fails on any other change.

# The ECO's size against the block's 146,443 placed cells and some 149,000 nets
# The patch adds 568 cells and removes 120 before repair; a change of this kind stays within 1% of the cells, and its
# routing within a tenth of the nets, neighbours' nets included.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_resized"
max = 500

[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 15000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro models with the bench's stuck-bit injection
[[macro]]
name = "fakeram7_256x256"
model = ["$src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$src/tb/models/fakeram_256x64.sv"]

# BIST fault runs, one stuck bit in each of the 12 macros
# They form an extra bench, because the design's own bench has room for one more run only. Coverage and mutants
# start an extra bench on RTL, and bench and gatesim do not. They are kept off the netlists on cost: gatesim would
# start each of them eight times at about 18 s a start (12 us of simulation at the 0.67 us/s that the bist run
# reaches on the final netlist). The netlists use the same behavioural macro models, and there the bist run finds
# stuck bits in four macros and a coupling fault in a fifth.
[[extra_bench]]
top = "ivf_slice_tb"
files = ["$src/tb/ivf_tb_pkg.sv", "$src/tb/models/fakeram7_256x256.sv", "$src/tb/models/fakeram_256x128.sv", "$src/tb/models/fakeram_256x64.sv", "$src/tb/ivf_slice_tb.sv"]
plusargs = [
    "+test=bist_fault +macro=centroid0 +word=0 +bit=0 +stuck=1",
    "+test=bist_fault +macro=centroid1 +word=128 +bit=255 +stuck=0",
    "+test=bist_fault +macro=centroid2 +word=255 +bit=131 +stuck=1",
    "+test=bist_fault +macro=directory +word=200 +bit=63 +stuck=0",
    "+test=bist_fault +macro=lane0_bank0 +word=3 +bit=5 +stuck=0",
    "+test=bist_fault +macro=lane0_bank1 +word=255 +bit=127 +stuck=1",
    "+test=bist_fault +macro=lane1_bank0 +word=64 +bit=64 +stuck=1",
    "+test=bist_fault +macro=lane1_bank1 +word=1 +bit=100 +stuck=0",
    "+test=bist_fault +macro=lane2_bank0 +word=170 +bit=33 +stuck=0",
    "+test=bist_fault +macro=lane2_bank1 +word=37 +bit=77 +stuck=1",
    "+test=bist_fault +macro=lane3_bank0 +word=254 +bit=0 +stuck=1",
    "+test=bist_fault +macro=lane3_bank1 +word=85 +bit=126 +stuck=0",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by location after global placement; the RTL ties scan_out low"

# Register handshake: request into clk_core and acknowledge into clk_cfg, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge", "u_cfg_bridge.request"]
reason = "four-phase handshake levels, each taken through a two-flop synchronizer"

# Access held on clk_cfg while the request is up, captured on clk_core under the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.write_hold", "u_cfg_bridge.addr_hold", "u_cfg_bridge.wdata_hold"]
reason = "held stable from before the request rises until the acknowledge is seen, and captured only under the synchronized request"

# Read data held on clk_core while the acknowledge is up, taken on clk_cfg under the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["reg_rdata"]
reason = "held stable while the acknowledge is up, and read by the register front end only under the synchronized acknowledge"

# Reset pins into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous register port reset pin, synchronized in clk_cfg"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 7"

[[allow]]
what = "constant_output"
names = ["fab_req_data[37]", "fab_req_data[38]", "fab_req_data[39]", "fab_req_data[40]", "fab_req_data[41]", "fab_req_data[42]", "fab_req_data[43]", "fab_req_data[44]", "fab_req_data[45]", "fab_req_data[46]", "fab_req_data[47]", "fab_req_data[48]", "fab_req_data[49]", "fab_req_data[50]", "fab_req_data[51]", "fab_req_data[52]", "fab_req_data[53]", "fab_req_data[54]", "fab_req_data[55]", "fab_req_data[56]", "fab_req_data[57]", "fab_req_data[58]", "fab_req_data[59]", "fab_req_data[60]", "fab_req_data[61]", "fab_req_data[62]", "fab_req_data[63]"]
reason = "bits 63:40 of a list request are zero by the interface, and bits 39:37 of the beat count are zero because a request is at most 24 beats"

# Coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? !rst_n : !released"]
reason = "test_mode is 0 in functional mode, as the interface requires; the reset straight from the pin serves scan, which the scan shift simulation exercises"

[[coverage.exclude]]
module = "candidate_buffer"
text = ["if (push && spare_count == 2'd2) begin"]
reason = "a lane starts a vector only with a free candidate place, so no candidate finishes while the output register and both spares are full"

# Hand-off views built by make views, committed by make update-views
[[rebuilt]]
committed = "views/1.1/ivf_slice.lef"
built = "$build/handoff/ivf_slice.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "$build/handoff/*.lib"

# Faults of the own checks
# Each build step damages the copy's final database or built views in place, so the command reads the same path on a
# clean copy and on a damaged one.
[[fault]]
name = "pin_off_side"
build = "FAULT=pin_west FAULT_IN=build/ivf_slice_eco/6_final.odb FAULT_OUT=build/faults/6_final.odb openroad -exit -no_init tests/faults/damage_floorplan.tcl && mv build/faults/6_final.odb build/ivf_slice_eco/6_final.odb"
command = "CHECK_ODB=build/ivf_slice_eco/6_final.odb CHECKS=pins openroad -exit -no_init scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL pin sides"
needs = ["build/ivf_slice_eco/6_final.odb"]
release = true

[[fault]]
name = "slvt_over_limit"
build = "FAULT_IN=build/ivf_slice_eco/6_final.odb FAULT_OUT=build/faults/6_final.odb openroad -exit -no_init tests/faults/damage_vt_mix.tcl && mv build/faults/6_final.odb build/ivf_slice_eco/6_final.odb"
command = "CHECK_ODB=build/ivf_slice_eco/6_final.odb openroad -exit -no_init scripts/check_vt_mix.tcl"
says = "check_vt_mix: FAIL without fill, decap and tap"
needs = ["build/ivf_slice_eco/6_final.odb"]
release = true

[[fault]]
name = "vss_bumps_unlanded"
build = "FAULT=no_m9_vss FAULT_IN=build/ivf_slice_eco/6_final.odb FAULT_OUT=build/faults/6_final.odb openroad -exit -no_init tests/faults/damage_floorplan.tcl && mv build/faults/6_final.odb build/ivf_slice_eco/6_final.odb"
command = "CHECK_ODB=build/ivf_slice_eco/6_final.odb openroad -exit -no_init scripts/check_bumps.tcl"
says = "check_bumps: FAIL VSS bump"
needs = ["build/ivf_slice_eco/6_final.odb"]
release = true

[[fault]]
name = "sram_clock_open"
build = "FAULT=macro_clock_open FAULT_IN=build/ivf_slice_eco/6_final.odb FAULT_OUT=build/faults/6_final.odb openroad -exit -no_init tests/faults/damage_floorplan.tcl && mv build/faults/6_final.odb build/ivf_slice_eco/6_final.odb"
command = "CHECK_ODB=build/ivf_slice_eco/6_final.odb openroad -exit -no_init scripts/clock_report.tcl"
says = "no clk_core arrival at its clock pin"
needs = ["build/ivf_slice_eco/6_final.odb", "build/ivf_slice_eco/6_final_SS.spef", "build/ivf_slice_eco/6_final_FF.spef"]
release = true

[[fault]]
name = "pin_moved"
build = "HANDOFF=build/ivf_slice_eco/handoff python3 tests/faults/damage_views.py moved_pin"
command = "python3 scripts/pin_map.py --lef build/ivf_slice_eco/handoff/ivf_slice.lef --sdc build/ivf_slice_eco/6_final.sdc --check doc/pin_map.rst"
says = "pin_map: FAIL"
release = true

[[fault]]
name = "setup_arc_edited"
build = "HANDOFF=build/ivf_slice_eco/handoff python3 tests/faults/damage_views.py edited_arc"
command = "BUILD_DIR=build/ivf_slice_eco openroad -exit -no_init scripts/check_timing_model.tcl"
says = "check_timing_model: FAIL"
needs = ["build/ivf_slice_eco/6_final.odb", "build/ivf_slice_eco/6_final_SS.spef", "build/ivf_slice_eco/6_final_FF.spef"]
release = true
