# Release 1.3.1: the readback fix made in metal on release 1.3's layout
include = "signoff/lpu.toml"

# The base layout, built from release 1.3's commit by make eco
[vars]
base = "build/base/build/pnr"

# Layers: the fix rewires spares and ties on M1 to M4 alone, so the vias from V4 up and the metals from M5 up
# keep release 1.3's masks. The spare flops stay on their leaves, so the clock tree keeps its cells and sinks.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3.1 is a metal-only fix of release 1.3: the same cells in the same places, the same pins and outline, and the masks from V4 up unchanged"
