include = "signoff/smm_slice.limits.toml"
design = "designs/smm_slice.json"

[files]
synth = "build/slice/synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smm_slice_shift.sdc"]

# port budgets of the one slice constraint set, as rebudgeted once from flat timing
# (specification, "Port budgets"; run record "Slice constraint rebudget")
[[timing.port]]
name = "export*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "retire*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by placement after global placement"

[[allow]]
what = "unread_input"
names = ["export_data[7]", "export_data[8]", "export_data[9]", "export_data[10]", "export_data[11]"]
reason = "bits 11:7 of the export payload are reserved by the export format and not read by the slice"

# the committed abstract and timing views (views/smm_slice/README.md) equal the built ones
[[rebuilt]]
committed = "views/smm_slice/*.lef"
built = "build/slice/views/*.lef"

[[rebuilt]]
committed = "views/smm_slice/*.lib"
built = "build/slice/views/*.lib"

[[rebuilt]]
committed = "views/smm_slice/*_latency.tsv"
built = "build/slice/views/*_latency.tsv"
