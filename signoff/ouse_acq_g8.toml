include = "signoff/ouse_acq_g8.limits.toml"
name = "ouse_acq_g8"
design = "design.json"

[vars]
# The synthesized netlist comes from the base flow, the layout from the last ECO round (make eco).
synthesis = "build/flow/results/ihp-sg13g2/ouse_acq/base"
results = "build/flow/results/ihp-sg13g2/ouse_acq/eco3"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# FOOTPRINT
# Grade -8 drops into the SoC floorplan of release 1.2: its die, rows and pins, written to the footprint DEF
# from release 1.2's final database. The supply pins, which this check leaves out, are compared with the same
# file by make check-supply-pins.
[frozen]
start = "flow/ouse_acq_footprint.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "grade -8 keeps the footprint of release 1.2, so that the SoC takes either part with no floorplan change"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ouse_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ouse_acq_shift.sdc"]

# PORT BUDGETS THAT THE SPECIFICATION LEAVES TO THE IMPLEMENTATION
# The stream ports keep their functional budgets in shift mode.
[[timing.port]]
name = ["s_corr_*"]
modes = ["shift"]
input_ns = [0.0, 2.79]
output_ns = [0.0, 2.79]

[[timing.port]]
name = ["m_res_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 25 MHz: the tester gets a quarter of the 40 ns period each way.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the scan ports are static, so a short budget is kept only to bound them.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_res_tdata[54]", "m_res_tdata[55]", "m_res_tdata[56]", "m_res_tdata[57]", "m_res_tdata[58]", "m_res_tdata[59]", "m_res_tdata[60]", "m_res_tdata[61]", "m_res_tdata[62]"]
reason = "bits 62:54 of every result beat are zero by the result format (interface, Result packets)"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n"]
reason = "asynchronous reset pins, released through reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_cdc.u_core.req", "u_result_cdc.u_fab.ack"]
reason = "four-phase request and acknowledge of the result crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync_q", "u_rst_fab.sync_q"]
reason = "each domain's reset is sampled as a level by the other side of the result crossing, which it clears synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_result_cdc.u_core.data"]
to = ["u_result_cdc.u_fab.buffer_q"]
reason = "the beat register holds still while the request is high; the packet buffer loads it only after the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# FAULTS
# Each patch plants back one RTL fault of the design review.
[[fault]]
patch = "tests/cases/faults/w32_stage_width.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/search_set_snapshot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_bin_latency.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/first_job_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/header_store_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/header_slot_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/empty_entry_rank.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_type_decode.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/result_four_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/beat_register_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/dropped_count_latch.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/word_bin_order.patch"
fails = "bench"

# Each of these breaks a property that an RTL assertion states.
[[fault]]
patch = "tests/cases/faults/start_apart_from_job_done.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tag_held_while_slot_full.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/beat_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/list_beat_source_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/offset_after_last_read.patch"
fails = "bench"

# Each of these breaks the configuration-error flag of interface revision 1.2.
[[fault]]
patch = "tests/cases/faults/config_error_slot_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_error_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_error_search_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/config_error_address_decode.patch"
fails = "bench"

# Row R16. Two stages added ahead of the list put bin k+16 in it at cycle 19, beyond the latency assertion's bound.
[[fault]]
patch = "tests/cases/faults/list_latency_stage.patch"
fails = "bench"

# Row 5. The crossings check needs no layout, so the patched RTL is synthesized and linked in place of the
# final database. A synthesized netlist has no scan chains, so the shift mode's item fails on clean RTL too,
# and the fault names the synchronizer item. The build writes the netlist as the third ECO round's database,
# the results folder that make signoff names; a run given another folder reads the unfaulted layout.
[[fault]]
patch = "tests/cases/faults/fabric_gate_enable_domain.patch"
build = "bash tests/cases/faults/netlist.sh"
fails = "crossings:synchroniser/u_result_cdc.u_core.req"
