# Sign-off of a metal-only change (make eco-signoff): every setting of the full rebuild's sign-off, and [frozen]
# against the base that the change starts from.
include = "signoff/velvetleaf.toml"
name = "velvetleaf"

[vars]
# Release 1.2's final database, rebuilt by make eco-signoff
frozen_start = "build/base/final/6_final.odb"

# METAL-ONLY CHANGE
# layers lists the layers that must stay as they were. The change reroutes signal nets on Metal1 to Metal5 and
# Via1 to Via4, and the power grid's own wiring there is checked by the supply-wire check.
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only change on release 1.2's base layers using its spare cells; it leaves TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the power grid and no signal"
