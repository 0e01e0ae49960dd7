include = "signoff/contrail_bht.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/contrail_bht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/contrail_bht_shift.sdc"]

# rst_n is asynchronous (the specification's clocks and reset) and reaches only
# the clears of the two-stage reset synchronizer, which releases the block's
# resets in step with clk. In shift mode scan_mode bypasses the synchronizer and
# rst_n is held high, so the entry serves the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.stage1", "u_reset_synchronizer.stage2"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout flow"

# The chip feeds the block from TopMetal2 pairs running east-west every 100 um;
# the feed points are their crossings with the block's TopMetal1 straps, written
# by scripts/power_sources.py from the final DEF.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 79.80, 45.00],
  ["TopMetal1", 79.80, 145.00],
  ["TopMetal1", 79.80, 245.00],
  ["TopMetal1", 79.80, 345.00],
  ["TopMetal1", 79.80, 445.00],
  ["TopMetal1", 79.80, 545.00],
  ["TopMetal1", 79.80, 645.00],
  ["TopMetal1", 79.80, 745.00],
  ["TopMetal1", 79.80, 845.00],
  ["TopMetal1", 79.80, 945.00],
  ["TopMetal1", 79.80, 1045.00],
  ["TopMetal1", 79.80, 1145.00],
  ["TopMetal1", 179.80, 45.00],
  ["TopMetal1", 179.80, 145.00],
  ["TopMetal1", 179.80, 245.00],
  ["TopMetal1", 179.80, 345.00],
  ["TopMetal1", 179.80, 445.00],
  ["TopMetal1", 179.80, 545.00],
  ["TopMetal1", 179.80, 645.00],
  ["TopMetal1", 179.80, 745.00],
  ["TopMetal1", 179.80, 845.00],
  ["TopMetal1", 179.80, 945.00],
  ["TopMetal1", 179.80, 1045.00],
  ["TopMetal1", 179.80, 1145.00],
  ["TopMetal1", 279.80, 45.00],
  ["TopMetal1", 279.80, 145.00],
  ["TopMetal1", 279.80, 245.00],
  ["TopMetal1", 279.80, 345.00],
  ["TopMetal1", 279.80, 445.00],
  ["TopMetal1", 279.80, 545.00],
  ["TopMetal1", 279.80, 645.00],
  ["TopMetal1", 279.80, 745.00],
  ["TopMetal1", 279.80, 845.00],
  ["TopMetal1", 279.80, 945.00],
  ["TopMetal1", 279.80, 1045.00],
  ["TopMetal1", 279.80, 1145.00],
  ["TopMetal1", 379.80, 45.00],
  ["TopMetal1", 379.80, 145.00],
  ["TopMetal1", 379.80, 245.00],
  ["TopMetal1", 379.80, 345.00],
  ["TopMetal1", 379.80, 445.00],
  ["TopMetal1", 379.80, 545.00],
  ["TopMetal1", 379.80, 645.00],
  ["TopMetal1", 379.80, 745.00],
  ["TopMetal1", 379.80, 845.00],
  ["TopMetal1", 379.80, 945.00],
  ["TopMetal1", 379.80, 1045.00],
  ["TopMetal1", 379.80, 1145.00],
  ["TopMetal1", 479.80, 45.00],
  ["TopMetal1", 479.80, 145.00],
  ["TopMetal1", 479.80, 245.00],
  ["TopMetal1", 479.80, 345.00],
  ["TopMetal1", 479.80, 445.00],
  ["TopMetal1", 479.80, 545.00],
  ["TopMetal1", 479.80, 645.00],
  ["TopMetal1", 479.80, 745.00],
  ["TopMetal1", 479.80, 845.00],
  ["TopMetal1", 479.80, 945.00],
  ["TopMetal1", 479.80, 1045.00],
  ["TopMetal1", 479.80, 1145.00],
  ["TopMetal1", 579.80, 45.00],
  ["TopMetal1", 579.80, 145.00],
  ["TopMetal1", 579.80, 245.00],
  ["TopMetal1", 579.80, 345.00],
  ["TopMetal1", 579.80, 445.00],
  ["TopMetal1", 579.80, 545.00],
  ["TopMetal1", 579.80, 645.00],
  ["TopMetal1", 579.80, 745.00],
  ["TopMetal1", 579.80, 845.00],
  ["TopMetal1", 579.80, 945.00],
  ["TopMetal1", 579.80, 1045.00],
  ["TopMetal1", 579.80, 1145.00],
  ["TopMetal1", 679.80, 45.00],
  ["TopMetal1", 679.80, 145.00],
  ["TopMetal1", 679.80, 245.00],
  ["TopMetal1", 679.80, 345.00],
  ["TopMetal1", 679.80, 445.00],
  ["TopMetal1", 679.80, 545.00],
  ["TopMetal1", 679.80, 645.00],
  ["TopMetal1", 679.80, 745.00],
  ["TopMetal1", 679.80, 845.00],
  ["TopMetal1", 679.80, 945.00],
  ["TopMetal1", 679.80, 1045.00],
  ["TopMetal1", 679.80, 1145.00],
  ["TopMetal1", 779.80, 45.00],
  ["TopMetal1", 779.80, 145.00],
  ["TopMetal1", 779.80, 245.00],
  ["TopMetal1", 779.80, 345.00],
  ["TopMetal1", 779.80, 445.00],
  ["TopMetal1", 779.80, 545.00],
  ["TopMetal1", 779.80, 645.00],
  ["TopMetal1", 779.80, 745.00],
  ["TopMetal1", 779.80, 845.00],
  ["TopMetal1", 779.80, 945.00],
  ["TopMetal1", 779.80, 1045.00],
  ["TopMetal1", 779.80, 1145.00],
  ["TopMetal1", 815.60, 945.00],
  ["TopMetal1", 815.60, 1045.00],
  ["TopMetal1", 815.60, 1145.00],
  ["TopMetal1", 879.80, 45.00],
  ["TopMetal1", 879.80, 145.00],
  ["TopMetal1", 879.80, 245.00],
  ["TopMetal1", 879.80, 345.00],
  ["TopMetal1", 879.80, 445.00],
  ["TopMetal1", 879.80, 545.00],
  ["TopMetal1", 879.80, 645.00],
  ["TopMetal1", 879.80, 745.00],
  ["TopMetal1", 879.80, 845.00],
  ["TopMetal1", 879.80, 945.00],
  ["TopMetal1", 879.80, 1045.00],
  ["TopMetal1", 879.80, 1145.00],
  ["TopMetal1", 979.80, 45.00],
  ["TopMetal1", 979.80, 145.00],
  ["TopMetal1", 979.80, 245.00],
  ["TopMetal1", 979.80, 345.00],
  ["TopMetal1", 979.80, 445.00],
  ["TopMetal1", 979.80, 545.00],
  ["TopMetal1", 979.80, 645.00],
  ["TopMetal1", 979.80, 745.00],
  ["TopMetal1", 979.80, 845.00],
  ["TopMetal1", 979.80, 945.00],
  ["TopMetal1", 979.80, 1045.00],
  ["TopMetal1", 979.80, 1145.00],
  ["TopMetal1", 1079.80, 45.00],
  ["TopMetal1", 1079.80, 145.00],
  ["TopMetal1", 1079.80, 245.00],
  ["TopMetal1", 1079.80, 345.00],
  ["TopMetal1", 1079.80, 445.00],
  ["TopMetal1", 1079.80, 545.00],
  ["TopMetal1", 1079.80, 645.00],
  ["TopMetal1", 1079.80, 745.00],
  ["TopMetal1", 1079.80, 845.00],
  ["TopMetal1", 1079.80, 945.00],
  ["TopMetal1", 1079.80, 1045.00],
  ["TopMetal1", 1079.80, 1145.00],
  ["TopMetal1", 1179.80, 45.00],
  ["TopMetal1", 1179.80, 145.00],
  ["TopMetal1", 1179.80, 245.00],
  ["TopMetal1", 1179.80, 345.00],
  ["TopMetal1", 1179.80, 445.00],
  ["TopMetal1", 1179.80, 545.00],
  ["TopMetal1", 1179.80, 645.00],
  ["TopMetal1", 1179.80, 745.00],
  ["TopMetal1", 1179.80, 845.00],
  ["TopMetal1", 1179.80, 945.00],
  ["TopMetal1", 1179.80, 1045.00],
  ["TopMetal1", 1179.80, 1145.00],
  ["TopMetal1", 1279.80, 45.00],
  ["TopMetal1", 1279.80, 145.00],
  ["TopMetal1", 1279.80, 245.00],
  ["TopMetal1", 1279.80, 345.00],
  ["TopMetal1", 1279.80, 445.00],
  ["TopMetal1", 1279.80, 545.00],
  ["TopMetal1", 1279.80, 645.00],
  ["TopMetal1", 1279.80, 745.00],
  ["TopMetal1", 1279.80, 845.00],
  ["TopMetal1", 1279.80, 945.00],
  ["TopMetal1", 1279.80, 1045.00],
  ["TopMetal1", 1279.80, 1145.00],
  ["TopMetal1", 1379.80, 45.00],
  ["TopMetal1", 1379.80, 145.00],
  ["TopMetal1", 1379.80, 245.00],
  ["TopMetal1", 1379.80, 345.00],
  ["TopMetal1", 1379.80, 445.00],
  ["TopMetal1", 1379.80, 545.00],
  ["TopMetal1", 1379.80, 645.00],
  ["TopMetal1", 1379.80, 745.00],
  ["TopMetal1", 1379.80, 845.00],
  ["TopMetal1", 1379.80, 945.00],
  ["TopMetal1", 1379.80, 1045.00],
  ["TopMetal1", 1379.80, 1145.00],
  ["TopMetal1", 1479.80, 45.00],
  ["TopMetal1", 1479.80, 145.00],
  ["TopMetal1", 1479.80, 245.00],
  ["TopMetal1", 1479.80, 345.00],
  ["TopMetal1", 1479.80, 445.00],
  ["TopMetal1", 1479.80, 545.00],
  ["TopMetal1", 1479.80, 645.00],
  ["TopMetal1", 1479.80, 745.00],
  ["TopMetal1", 1479.80, 845.00],
  ["TopMetal1", 1479.80, 945.00],
  ["TopMetal1", 1479.80, 1045.00],
  ["TopMetal1", 1479.80, 1145.00],
  ["TopMetal1", 1579.80, 45.00],
  ["TopMetal1", 1579.80, 145.00],
  ["TopMetal1", 1579.80, 245.00],
  ["TopMetal1", 1579.80, 345.00],
  ["TopMetal1", 1579.80, 445.00],
  ["TopMetal1", 1579.80, 545.00],
  ["TopMetal1", 1579.80, 645.00],
  ["TopMetal1", 1579.80, 745.00],
  ["TopMetal1", 1579.80, 845.00],
  ["TopMetal1", 1579.80, 945.00],
  ["TopMetal1", 1579.80, 1045.00],
  ["TopMetal1", 1579.80, 1145.00],
  ["TopMetal1", 1679.80, 45.00],
  ["TopMetal1", 1679.80, 145.00],
  ["TopMetal1", 1679.80, 245.00],
  ["TopMetal1", 1679.80, 345.00],
  ["TopMetal1", 1679.80, 445.00],
  ["TopMetal1", 1679.80, 545.00],
  ["TopMetal1", 1679.80, 645.00],
  ["TopMetal1", 1679.80, 745.00],
  ["TopMetal1", 1679.80, 845.00],
  ["TopMetal1", 1679.80, 945.00],
  ["TopMetal1", 1679.80, 1045.00],
  ["TopMetal1", 1679.80, 1145.00],
  ["TopMetal1", 1779.80, 45.00],
  ["TopMetal1", 1779.80, 145.00],
  ["TopMetal1", 1779.80, 245.00],
  ["TopMetal1", 1779.80, 345.00],
  ["TopMetal1", 1779.80, 445.00],
  ["TopMetal1", 1779.80, 545.00],
  ["TopMetal1", 1779.80, 645.00],
  ["TopMetal1", 1779.80, 745.00],
  ["TopMetal1", 1779.80, 845.00],
  ["TopMetal1", 1779.80, 945.00],
  ["TopMetal1", 1779.80, 1045.00],
  ["TopMetal1", 1779.80, 1145.00],
]
sources.VSS = [
  ["TopMetal1", 29.80, 55.00],
  ["TopMetal1", 29.80, 155.00],
  ["TopMetal1", 29.80, 255.00],
  ["TopMetal1", 29.80, 355.00],
  ["TopMetal1", 29.80, 455.00],
  ["TopMetal1", 29.80, 555.00],
  ["TopMetal1", 29.80, 655.00],
  ["TopMetal1", 29.80, 755.00],
  ["TopMetal1", 29.80, 855.00],
  ["TopMetal1", 29.80, 955.00],
  ["TopMetal1", 29.80, 1055.00],
  ["TopMetal1", 29.80, 1155.00],
  ["TopMetal1", 129.80, 55.00],
  ["TopMetal1", 129.80, 155.00],
  ["TopMetal1", 129.80, 255.00],
  ["TopMetal1", 129.80, 355.00],
  ["TopMetal1", 129.80, 455.00],
  ["TopMetal1", 129.80, 555.00],
  ["TopMetal1", 129.80, 655.00],
  ["TopMetal1", 129.80, 755.00],
  ["TopMetal1", 129.80, 855.00],
  ["TopMetal1", 129.80, 955.00],
  ["TopMetal1", 129.80, 1055.00],
  ["TopMetal1", 129.80, 1155.00],
  ["TopMetal1", 229.80, 55.00],
  ["TopMetal1", 229.80, 155.00],
  ["TopMetal1", 229.80, 255.00],
  ["TopMetal1", 229.80, 355.00],
  ["TopMetal1", 229.80, 455.00],
  ["TopMetal1", 229.80, 555.00],
  ["TopMetal1", 229.80, 655.00],
  ["TopMetal1", 229.80, 755.00],
  ["TopMetal1", 229.80, 855.00],
  ["TopMetal1", 229.80, 955.00],
  ["TopMetal1", 229.80, 1055.00],
  ["TopMetal1", 229.80, 1155.00],
  ["TopMetal1", 329.80, 55.00],
  ["TopMetal1", 329.80, 155.00],
  ["TopMetal1", 329.80, 255.00],
  ["TopMetal1", 329.80, 355.00],
  ["TopMetal1", 329.80, 455.00],
  ["TopMetal1", 329.80, 555.00],
  ["TopMetal1", 329.80, 655.00],
  ["TopMetal1", 329.80, 755.00],
  ["TopMetal1", 329.80, 855.00],
  ["TopMetal1", 329.80, 955.00],
  ["TopMetal1", 329.80, 1055.00],
  ["TopMetal1", 329.80, 1155.00],
  ["TopMetal1", 429.80, 55.00],
  ["TopMetal1", 429.80, 155.00],
  ["TopMetal1", 429.80, 255.00],
  ["TopMetal1", 429.80, 355.00],
  ["TopMetal1", 429.80, 455.00],
  ["TopMetal1", 429.80, 555.00],
  ["TopMetal1", 429.80, 655.00],
  ["TopMetal1", 429.80, 755.00],
  ["TopMetal1", 429.80, 855.00],
  ["TopMetal1", 429.80, 955.00],
  ["TopMetal1", 429.80, 1055.00],
  ["TopMetal1", 429.80, 1155.00],
  ["TopMetal1", 529.80, 55.00],
  ["TopMetal1", 529.80, 155.00],
  ["TopMetal1", 529.80, 255.00],
  ["TopMetal1", 529.80, 355.00],
  ["TopMetal1", 529.80, 455.00],
  ["TopMetal1", 529.80, 555.00],
  ["TopMetal1", 529.80, 655.00],
  ["TopMetal1", 529.80, 755.00],
  ["TopMetal1", 529.80, 855.00],
  ["TopMetal1", 529.80, 955.00],
  ["TopMetal1", 529.80, 1055.00],
  ["TopMetal1", 529.80, 1155.00],
  ["TopMetal1", 629.80, 55.00],
  ["TopMetal1", 629.80, 155.00],
  ["TopMetal1", 629.80, 255.00],
  ["TopMetal1", 629.80, 355.00],
  ["TopMetal1", 629.80, 455.00],
  ["TopMetal1", 629.80, 555.00],
  ["TopMetal1", 629.80, 655.00],
  ["TopMetal1", 629.80, 755.00],
  ["TopMetal1", 629.80, 855.00],
  ["TopMetal1", 629.80, 955.00],
  ["TopMetal1", 629.80, 1055.00],
  ["TopMetal1", 629.80, 1155.00],
  ["TopMetal1", 729.80, 55.00],
  ["TopMetal1", 729.80, 155.00],
  ["TopMetal1", 729.80, 255.00],
  ["TopMetal1", 729.80, 355.00],
  ["TopMetal1", 729.80, 455.00],
  ["TopMetal1", 729.80, 555.00],
  ["TopMetal1", 729.80, 655.00],
  ["TopMetal1", 729.80, 755.00],
  ["TopMetal1", 729.80, 855.00],
  ["TopMetal1", 729.80, 955.00],
  ["TopMetal1", 729.80, 1055.00],
  ["TopMetal1", 729.80, 1155.00],
  ["TopMetal1", 829.80, 55.00],
  ["TopMetal1", 829.80, 155.00],
  ["TopMetal1", 829.80, 255.00],
  ["TopMetal1", 829.80, 355.00],
  ["TopMetal1", 829.80, 455.00],
  ["TopMetal1", 829.80, 555.00],
  ["TopMetal1", 829.80, 655.00],
  ["TopMetal1", 829.80, 755.00],
  ["TopMetal1", 829.80, 855.00],
  ["TopMetal1", 829.80, 955.00],
  ["TopMetal1", 829.80, 1055.00],
  ["TopMetal1", 829.80, 1155.00],
  ["TopMetal1", 929.80, 55.00],
  ["TopMetal1", 929.80, 155.00],
  ["TopMetal1", 929.80, 255.00],
  ["TopMetal1", 929.80, 355.00],
  ["TopMetal1", 929.80, 455.00],
  ["TopMetal1", 929.80, 555.00],
  ["TopMetal1", 929.80, 655.00],
  ["TopMetal1", 929.80, 755.00],
  ["TopMetal1", 929.80, 855.00],
  ["TopMetal1", 929.80, 955.00],
  ["TopMetal1", 929.80, 1055.00],
  ["TopMetal1", 929.80, 1155.00],
  ["TopMetal1", 1029.80, 55.00],
  ["TopMetal1", 1029.80, 155.00],
  ["TopMetal1", 1029.80, 255.00],
  ["TopMetal1", 1029.80, 355.00],
  ["TopMetal1", 1029.80, 455.00],
  ["TopMetal1", 1029.80, 555.00],
  ["TopMetal1", 1029.80, 655.00],
  ["TopMetal1", 1029.80, 755.00],
  ["TopMetal1", 1029.80, 855.00],
  ["TopMetal1", 1029.80, 955.00],
  ["TopMetal1", 1029.80, 1055.00],
  ["TopMetal1", 1029.80, 1155.00],
  ["TopMetal1", 1129.80, 55.00],
  ["TopMetal1", 1129.80, 155.00],
  ["TopMetal1", 1129.80, 255.00],
  ["TopMetal1", 1129.80, 355.00],
  ["TopMetal1", 1129.80, 455.00],
  ["TopMetal1", 1129.80, 555.00],
  ["TopMetal1", 1129.80, 655.00],
  ["TopMetal1", 1129.80, 755.00],
  ["TopMetal1", 1129.80, 855.00],
  ["TopMetal1", 1129.80, 955.00],
  ["TopMetal1", 1129.80, 1055.00],
  ["TopMetal1", 1129.80, 1155.00],
  ["TopMetal1", 1229.80, 55.00],
  ["TopMetal1", 1229.80, 155.00],
  ["TopMetal1", 1229.80, 255.00],
  ["TopMetal1", 1229.80, 355.00],
  ["TopMetal1", 1229.80, 455.00],
  ["TopMetal1", 1229.80, 555.00],
  ["TopMetal1", 1229.80, 655.00],
  ["TopMetal1", 1229.80, 755.00],
  ["TopMetal1", 1229.80, 855.00],
  ["TopMetal1", 1229.80, 955.00],
  ["TopMetal1", 1229.80, 1055.00],
  ["TopMetal1", 1229.80, 1155.00],
  ["TopMetal1", 1329.80, 55.00],
  ["TopMetal1", 1329.80, 155.00],
  ["TopMetal1", 1329.80, 255.00],
  ["TopMetal1", 1329.80, 355.00],
  ["TopMetal1", 1329.80, 455.00],
  ["TopMetal1", 1329.80, 555.00],
  ["TopMetal1", 1329.80, 655.00],
  ["TopMetal1", 1329.80, 755.00],
  ["TopMetal1", 1329.80, 855.00],
  ["TopMetal1", 1329.80, 955.00],
  ["TopMetal1", 1329.80, 1055.00],
  ["TopMetal1", 1329.80, 1155.00],
  ["TopMetal1", 1429.80, 55.00],
  ["TopMetal1", 1429.80, 155.00],
  ["TopMetal1", 1429.80, 255.00],
  ["TopMetal1", 1429.80, 355.00],
  ["TopMetal1", 1429.80, 455.00],
  ["TopMetal1", 1429.80, 555.00],
  ["TopMetal1", 1429.80, 655.00],
  ["TopMetal1", 1429.80, 755.00],
  ["TopMetal1", 1429.80, 855.00],
  ["TopMetal1", 1429.80, 955.00],
  ["TopMetal1", 1429.80, 1055.00],
  ["TopMetal1", 1429.80, 1155.00],
  ["TopMetal1", 1529.80, 55.00],
  ["TopMetal1", 1529.80, 155.00],
  ["TopMetal1", 1529.80, 255.00],
  ["TopMetal1", 1529.80, 355.00],
  ["TopMetal1", 1529.80, 455.00],
  ["TopMetal1", 1529.80, 555.00],
  ["TopMetal1", 1529.80, 655.00],
  ["TopMetal1", 1529.80, 755.00],
  ["TopMetal1", 1529.80, 855.00],
  ["TopMetal1", 1529.80, 955.00],
  ["TopMetal1", 1529.80, 1055.00],
  ["TopMetal1", 1529.80, 1155.00],
  ["TopMetal1", 1629.80, 55.00],
  ["TopMetal1", 1629.80, 155.00],
  ["TopMetal1", 1629.80, 255.00],
  ["TopMetal1", 1629.80, 355.00],
  ["TopMetal1", 1629.80, 455.00],
  ["TopMetal1", 1629.80, 555.00],
  ["TopMetal1", 1629.80, 655.00],
  ["TopMetal1", 1629.80, 755.00],
  ["TopMetal1", 1629.80, 855.00],
  ["TopMetal1", 1629.80, 955.00],
  ["TopMetal1", 1629.80, 1055.00],
  ["TopMetal1", 1629.80, 1155.00],
  ["TopMetal1", 1729.80, 55.00],
  ["TopMetal1", 1729.80, 155.00],
  ["TopMetal1", 1729.80, 255.00],
  ["TopMetal1", 1729.80, 355.00],
  ["TopMetal1", 1729.80, 455.00],
  ["TopMetal1", 1729.80, 555.00],
  ["TopMetal1", 1729.80, 655.00],
  ["TopMetal1", 1729.80, 755.00],
  ["TopMetal1", 1729.80, 855.00],
  ["TopMetal1", 1729.80, 955.00],
  ["TopMetal1", 1729.80, 1055.00],
  ["TopMetal1", 1729.80, 1155.00],
  ["TopMetal1", 1829.80, 55.00],
  ["TopMetal1", 1829.80, 155.00],
  ["TopMetal1", 1829.80, 255.00],
  ["TopMetal1", 1829.80, 355.00],
  ["TopMetal1", 1829.80, 455.00],
  ["TopMetal1", 1829.80, 555.00],
  ["TopMetal1", 1829.80, 655.00],
  ["TopMetal1", 1829.80, 755.00],
  ["TopMetal1", 1829.80, 855.00],
  ["TopMetal1", 1829.80, 955.00],
  ["TopMetal1", 1829.80, 1055.00],
  ["TopMetal1", 1829.80, 1155.00],
]
