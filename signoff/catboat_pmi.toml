# ============================================================================
# catboat_pmi.toml   Sign-off configuration of the Catboat-PMI block
# ============================================================================

include = "signoff/catboat_pmi.limits.toml"
design  = "design.json"

# The build folder is the Makefile's BUILD_DIR (-D build=DIR for another run)
[vars]
build = "build/catboat_pmi"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones before placement and are stitched after it"

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The modem's grid feeds the block at a VDD and a VSS site every 50 um in two
# rows, at a quarter and three quarters of the height. Each site is given as
# the points where the net's M9 straps cross its 16 um pad.
[power]
sources.VDD = [
  ["M9", 15.080, 24.503],
  ["M9", 23.080, 24.503],
  ["M9", 63.080, 24.503],
  ["M9", 71.080, 24.503],
  ["M9", 111.080, 24.503],
  ["M9", 119.080, 24.503],
  ["M9", 159.080, 24.503],
  ["M9", 167.080, 24.503],
  ["M9", 215.080, 24.503],
  ["M9", 223.080, 24.503],
  ["M9", 263.080, 24.503],
  ["M9", 271.080, 24.503],
  ["M9", 311.080, 24.503],
  ["M9", 319.080, 24.503],
  ["M9", 359.080, 24.503],
  ["M9", 367.080, 24.503],
  ["M9", 415.080, 24.503],
  ["M9", 423.080, 24.503],
  ["M9", 463.080, 24.503],
  ["M9", 471.080, 24.503],
  ["M9", 15.080, 73.508],
  ["M9", 23.080, 73.508],
  ["M9", 63.080, 73.508],
  ["M9", 71.080, 73.508],
  ["M9", 111.080, 73.508],
  ["M9", 119.080, 73.508],
  ["M9", 159.080, 73.508],
  ["M9", 167.080, 73.508],
  ["M9", 215.080, 73.508],
  ["M9", 223.080, 73.508],
  ["M9", 263.080, 73.508],
  ["M9", 271.080, 73.508],
  ["M9", 311.080, 73.508],
  ["M9", 319.080, 73.508],
  ["M9", 359.080, 73.508],
  ["M9", 367.080, 73.508],
  ["M9", 415.080, 73.508],
  ["M9", 423.080, 73.508],
  ["M9", 463.080, 73.508],
  ["M9", 471.080, 73.508],
]
sources.VSS = [
  ["M9", 35.080, 24.503],
  ["M9", 43.080, 24.503],
  ["M9", 91.080, 24.503],
  ["M9", 99.080, 24.503],
  ["M9", 139.080, 24.503],
  ["M9", 147.080, 24.503],
  ["M9", 187.080, 24.503],
  ["M9", 195.080, 24.503],
  ["M9", 235.080, 24.503],
  ["M9", 243.080, 24.503],
  ["M9", 291.080, 24.503],
  ["M9", 299.080, 24.503],
  ["M9", 339.080, 24.503],
  ["M9", 347.080, 24.503],
  ["M9", 387.080, 24.503],
  ["M9", 395.080, 24.503],
  ["M9", 435.080, 24.503],
  ["M9", 443.080, 24.503],
  ["M9", 35.080, 73.508],
  ["M9", 43.080, 73.508],
  ["M9", 91.080, 73.508],
  ["M9", 99.080, 73.508],
  ["M9", 139.080, 73.508],
  ["M9", 147.080, 73.508],
  ["M9", 187.080, 73.508],
  ["M9", 195.080, 73.508],
  ["M9", 235.080, 73.508],
  ["M9", 243.080, 73.508],
  ["M9", 291.080, 73.508],
  ["M9", 299.080, 73.508],
  ["M9", 339.080, 73.508],
  ["M9", 347.080, 73.508],
  ["M9", 387.080, 73.508],
  ["M9", 395.080, 73.508],
  ["M9", 435.080, 73.508],
  ["M9", 443.080, 73.508],
]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract and the timing models under views/ are copies of what make
# views writes from the final database (make refresh-views).
[[rebuilt]]
committed = "views/catboat_pmi.lef"
built     = "$build/views/catboat_pmi.lef"

[[rebuilt]]
committed = "views/catboat_pmi_*.lib"
built     = "$build/views/catboat_pmi_*.lib"
