include = "signoff/zinnia_vrf.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]
# about 100,000 cells and eight SRAMs: every tool gets four times its usual time
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/zinnia_vrf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/zinnia_vrf/base/$stage.odb"
gds = "build/flow/results/asap7/zinnia_vrf/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zinnia_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zinnia_vrf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["axil_wstrb"]
reason = "every register write takes the whole word, so the byte strobes are not used"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, whose low bits are both 0"

[[fault]]
patch = "tests/cases/wait_on_released_fill.patch"
build = "make rtl"
fails = "bench:run/test=wait_refill,wait_release,restart_release"

[[fault]]
patch = "tests/cases/restart_release_counted.patch"
build = "make rtl"
fails = "bench:run/test=wait_refill,wait_release,restart_release"
