include = "signoff/abelia_gdc.limits.toml"
design = "design.json"

# The locked planned size is 66,000 cells, twice the specification's 33,000. This
# ratio holds the synthesized netlist to 1.5 times the specification's figure.
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/synth.v"
def = "build/flow/fill.def"
gds = "build/flow/abelia_gdc.gds"

[[mode]]
name = "func"
sdc = ["constraints/abelia_gdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abelia_gdc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
