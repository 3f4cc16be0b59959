# RTU release 1.4: the step limit in the configuration packet and canonical NaN ray fields at setup, as
# ECOs on release 1.2's final database and then on release 1.3's
include = ["signoff/rtu.limits.toml", "signoff/rtu_power.toml"]
design = "build/eco/design.json"

# The timing audit of a 117,000-cell layout takes over an hour at SS.
patience = 8

[files]
synth = "build/eco/build/synth/rtu.v"
def = "build/eco/layout_nan/6_final.def"
gds = "build/eco/layout_nan/6_final.gds"

# The ECOs keep release 1.2's ports, pins, outline, clock tree and the place of every cell that they
# leave in use.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The constant compares of each lane's flight limit bit, which the change leaves without a load
except = ["u_intake.limit_minus_one_q*",
    "_117192_", "_117100_", "_117010_", "_116727_", "_117184_", "_117186_", "_117191_", "_117092_", "_117094_", "_117099_", "_117002_", "_117004_", "_117009_", "_116719_", "_116721_", "_116726_", "_117183_", "_117185_", "_117190_", "_117091_", "_117093_", "_117098_", "_117001_", "_117008_", "_116718_", "_116720_", "_116725_", "_117189_", "_117187_", "_117097_", "_117095_", "_117007_", "_117005_", "_116724_", "_116722_", "_117188_", "_117096_", "_117006_", "_116723_"]
reason = "the 12 register bits of the step limit are new sinks of the root register's clock gate; the other 39 are the constant compares (4,095 for a step, 4,096 for a pop) of the four lanes' flight limit bits, removed because the change leaves them without a load (build/eco/layout/eco_changes.txt lists each); the NaN ECO adds 170 cells and removes none (build/eco/layout_nan/eco_changes.txt)"

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram_256x64"

# the kit ships only an empty stub for this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout"

# The clock-tree stage hangs the intake's second-entry clock gate higher on the tree, so these registers
# take disp_data and disp_header with hold to spare at FF instead of behind hold buffers.
[[timing.offset]]
name = ["u_intake.second_data*", "u_intake.second_header*"]
reason = "captured from the dispatcher port ahead of the mean clock arrival at SS (24 to 28 ps in release 1.2, 41 to 45 ps in release 1.1), for hold at FF on disp_data and disp_header"

# The project's own reset check must see a table entry left busy behind a closed gate.
[[fault]]
patch = "tests/faults/state_gate_without_reset.patch"
command = "make eco-xcheck"
says = "XCHECK FAIL"

# Reserved word bits that the interface defines as zero
[[allow]]
what = "constant_output"
names = ["leaf_data[111]", "leaf_data[112]", "leaf_data[113]", "leaf_data[114]", "leaf_data[115]", "leaf_data[116]", "leaf_data[117]", "leaf_data[118]", "leaf_data[119]", "leaf_data[120]", "leaf_data[121]", "leaf_data[122]", "leaf_data[123]", "leaf_data[124]", "leaf_data[125]", "leaf_data[126]", "leaf_data[127]", "res_data[62]", "res_data[63]"]
reason = "bits 127 to 111 of the leaf word and 63 to 62 of the result word are zero by the interface specification"
