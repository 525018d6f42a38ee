# -----------------------------------------------------------------------------
# pibgorn_d2d.toml  Macros, crossings and power feed of the top
# -----------------------------------------------------------------------------
# Shared by the release configuration, the ECO drill's and the 1.2 GHz grade's.

# ---- Macros -----------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# ---- Crossings --------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, asserted at once and released through the top's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizer passes the pin straight to the core resets, which stay static while shifting"

[[crossing]]
scheme = "other"
from   = ["phy*_rx_rst_n"]
reason = "each receive reset goes straight to its module, which synchronizes it to the receive clock"

# ---- Inserted logic ---------------------------------------------------------
# test_mode is left free, so that the comparison also covers the clock
# gates' test enable, which follows scan_en.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the top's chains are stitched after global placement"

# ---- Power feed -------------------------------------------------------------
# Bump pads of 16 um on the M9 straps, 50 um apart for each rail: VDD on every
# second VDD strap from x = 6.14 um, VSS on the VSS straps between them, in
# rows at y = 25, 75 and 125 um. Each pad feeds its strap at five points 4 um
# apart. The points follow the straps of the top's power grid stage.
[power]
sources.VDD = [
    ["M9", 6.14, 17.0], ["M9", 6.14, 21.0], ["M9", 6.14, 25.0], ["M9", 6.14, 29.0], ["M9", 6.14, 33.0],
    ["M9", 6.14, 67.0], ["M9", 6.14, 71.0], ["M9", 6.14, 75.0], ["M9", 6.14, 79.0], ["M9", 6.14, 83.0],
    ["M9", 6.14, 117.0], ["M9", 6.14, 121.0], ["M9", 6.14, 125.0], ["M9", 6.14, 129.0], ["M9", 6.14, 133.0],
    ["M9", 56.14, 17.0], ["M9", 56.14, 21.0], ["M9", 56.14, 25.0], ["M9", 56.14, 29.0], ["M9", 56.14, 33.0],
    ["M9", 56.14, 67.0], ["M9", 56.14, 71.0], ["M9", 56.14, 75.0], ["M9", 56.14, 79.0], ["M9", 56.14, 83.0],
    ["M9", 56.14, 117.0], ["M9", 56.14, 121.0], ["M9", 56.14, 125.0], ["M9", 56.14, 129.0], ["M9", 56.14, 133.0],
    ["M9", 106.14, 17.0], ["M9", 106.14, 21.0], ["M9", 106.14, 25.0], ["M9", 106.14, 29.0], ["M9", 106.14, 33.0],
    ["M9", 106.14, 67.0], ["M9", 106.14, 71.0], ["M9", 106.14, 75.0], ["M9", 106.14, 79.0], ["M9", 106.14, 83.0],
    ["M9", 106.14, 117.0], ["M9", 106.14, 121.0], ["M9", 106.14, 125.0], ["M9", 106.14, 129.0], ["M9", 106.14, 133.0],
    ["M9", 156.14, 17.0], ["M9", 156.14, 21.0], ["M9", 156.14, 25.0], ["M9", 156.14, 29.0], ["M9", 156.14, 33.0],
    ["M9", 156.14, 67.0], ["M9", 156.14, 71.0], ["M9", 156.14, 75.0], ["M9", 156.14, 79.0], ["M9", 156.14, 83.0],
    ["M9", 156.14, 117.0], ["M9", 156.14, 121.0], ["M9", 156.14, 125.0], ["M9", 156.14, 129.0], ["M9", 156.14, 133.0],
    ["M9", 206.14, 17.0], ["M9", 206.14, 21.0], ["M9", 206.14, 25.0], ["M9", 206.14, 29.0], ["M9", 206.14, 33.0],
    ["M9", 206.14, 67.0], ["M9", 206.14, 71.0], ["M9", 206.14, 75.0], ["M9", 206.14, 79.0], ["M9", 206.14, 83.0],
    ["M9", 206.14, 117.0], ["M9", 206.14, 121.0], ["M9", 206.14, 125.0], ["M9", 206.14, 129.0], ["M9", 206.14, 133.0],
    ["M9", 256.14, 17.0], ["M9", 256.14, 21.0], ["M9", 256.14, 25.0], ["M9", 256.14, 29.0], ["M9", 256.14, 33.0],
    ["M9", 256.14, 67.0], ["M9", 256.14, 71.0], ["M9", 256.14, 75.0], ["M9", 256.14, 79.0], ["M9", 256.14, 83.0],
    ["M9", 256.14, 117.0], ["M9", 256.14, 121.0], ["M9", 256.14, 125.0], ["M9", 256.14, 129.0], ["M9", 256.14, 133.0],
    ["M9", 306.14, 17.0], ["M9", 306.14, 21.0], ["M9", 306.14, 25.0], ["M9", 306.14, 29.0], ["M9", 306.14, 33.0],
    ["M9", 306.14, 67.0], ["M9", 306.14, 71.0], ["M9", 306.14, 75.0], ["M9", 306.14, 79.0], ["M9", 306.14, 83.0],
    ["M9", 306.14, 117.0], ["M9", 306.14, 121.0], ["M9", 306.14, 125.0], ["M9", 306.14, 129.0], ["M9", 306.14, 133.0],
    ["M9", 356.14, 17.0], ["M9", 356.14, 21.0], ["M9", 356.14, 25.0], ["M9", 356.14, 29.0], ["M9", 356.14, 33.0],
    ["M9", 356.14, 67.0], ["M9", 356.14, 71.0], ["M9", 356.14, 75.0], ["M9", 356.14, 79.0], ["M9", 356.14, 83.0],
    ["M9", 356.14, 117.0], ["M9", 356.14, 121.0], ["M9", 356.14, 125.0], ["M9", 356.14, 129.0], ["M9", 356.14, 133.0],
    ["M9", 406.14, 17.0], ["M9", 406.14, 21.0], ["M9", 406.14, 25.0], ["M9", 406.14, 29.0], ["M9", 406.14, 33.0],
    ["M9", 406.14, 67.0], ["M9", 406.14, 71.0], ["M9", 406.14, 75.0], ["M9", 406.14, 79.0], ["M9", 406.14, 83.0],
    ["M9", 406.14, 117.0], ["M9", 406.14, 121.0], ["M9", 406.14, 125.0], ["M9", 406.14, 129.0], ["M9", 406.14, 133.0],
    ["M9", 456.14, 17.0], ["M9", 456.14, 21.0], ["M9", 456.14, 25.0], ["M9", 456.14, 29.0], ["M9", 456.14, 33.0],
    ["M9", 456.14, 67.0], ["M9", 456.14, 71.0], ["M9", 456.14, 75.0], ["M9", 456.14, 79.0], ["M9", 456.14, 83.0],
    ["M9", 456.14, 117.0], ["M9", 456.14, 121.0], ["M9", 456.14, 125.0], ["M9", 456.14, 129.0], ["M9", 456.14, 133.0],
    ["M9", 506.14, 17.0], ["M9", 506.14, 21.0], ["M9", 506.14, 25.0], ["M9", 506.14, 29.0], ["M9", 506.14, 33.0],
    ["M9", 506.14, 67.0], ["M9", 506.14, 71.0], ["M9", 506.14, 75.0], ["M9", 506.14, 79.0], ["M9", 506.14, 83.0],
    ["M9", 506.14, 117.0], ["M9", 506.14, 121.0], ["M9", 506.14, 125.0], ["M9", 506.14, 129.0], ["M9", 506.14, 133.0],
    ["M9", 556.14, 17.0], ["M9", 556.14, 21.0], ["M9", 556.14, 25.0], ["M9", 556.14, 29.0], ["M9", 556.14, 33.0],
    ["M9", 556.14, 67.0], ["M9", 556.14, 71.0], ["M9", 556.14, 75.0], ["M9", 556.14, 79.0], ["M9", 556.14, 83.0],
    ["M9", 556.14, 117.0], ["M9", 556.14, 121.0], ["M9", 556.14, 125.0], ["M9", 556.14, 129.0], ["M9", 556.14, 133.0],
    ["M9", 606.14, 17.0], ["M9", 606.14, 21.0], ["M9", 606.14, 25.0], ["M9", 606.14, 29.0], ["M9", 606.14, 33.0],
    ["M9", 606.14, 67.0], ["M9", 606.14, 71.0], ["M9", 606.14, 75.0], ["M9", 606.14, 79.0], ["M9", 606.14, 83.0],
    ["M9", 606.14, 117.0], ["M9", 606.14, 121.0], ["M9", 606.14, 125.0], ["M9", 606.14, 129.0], ["M9", 606.14, 133.0],
    ["M9", 656.14, 17.0], ["M9", 656.14, 21.0], ["M9", 656.14, 25.0], ["M9", 656.14, 29.0], ["M9", 656.14, 33.0],
    ["M9", 656.14, 67.0], ["M9", 656.14, 71.0], ["M9", 656.14, 75.0], ["M9", 656.14, 79.0], ["M9", 656.14, 83.0],
    ["M9", 656.14, 117.0], ["M9", 656.14, 121.0], ["M9", 656.14, 125.0], ["M9", 656.14, 129.0], ["M9", 656.14, 133.0],
]
sources.VSS = [
    ["M9", 29.54, 17.0], ["M9", 29.54, 21.0], ["M9", 29.54, 25.0], ["M9", 29.54, 29.0], ["M9", 29.54, 33.0],
    ["M9", 29.54, 67.0], ["M9", 29.54, 71.0], ["M9", 29.54, 75.0], ["M9", 29.54, 79.0], ["M9", 29.54, 83.0],
    ["M9", 29.54, 117.0], ["M9", 29.54, 121.0], ["M9", 29.54, 125.0], ["M9", 29.54, 129.0], ["M9", 29.54, 133.0],
    ["M9", 79.54, 17.0], ["M9", 79.54, 21.0], ["M9", 79.54, 25.0], ["M9", 79.54, 29.0], ["M9", 79.54, 33.0],
    ["M9", 79.54, 67.0], ["M9", 79.54, 71.0], ["M9", 79.54, 75.0], ["M9", 79.54, 79.0], ["M9", 79.54, 83.0],
    ["M9", 79.54, 117.0], ["M9", 79.54, 121.0], ["M9", 79.54, 125.0], ["M9", 79.54, 129.0], ["M9", 79.54, 133.0],
    ["M9", 129.54, 17.0], ["M9", 129.54, 21.0], ["M9", 129.54, 25.0], ["M9", 129.54, 29.0], ["M9", 129.54, 33.0],
    ["M9", 129.54, 67.0], ["M9", 129.54, 71.0], ["M9", 129.54, 75.0], ["M9", 129.54, 79.0], ["M9", 129.54, 83.0],
    ["M9", 129.54, 117.0], ["M9", 129.54, 121.0], ["M9", 129.54, 125.0], ["M9", 129.54, 129.0], ["M9", 129.54, 133.0],
    ["M9", 179.54, 17.0], ["M9", 179.54, 21.0], ["M9", 179.54, 25.0], ["M9", 179.54, 29.0], ["M9", 179.54, 33.0],
    ["M9", 179.54, 67.0], ["M9", 179.54, 71.0], ["M9", 179.54, 75.0], ["M9", 179.54, 79.0], ["M9", 179.54, 83.0],
    ["M9", 179.54, 117.0], ["M9", 179.54, 121.0], ["M9", 179.54, 125.0], ["M9", 179.54, 129.0], ["M9", 179.54, 133.0],
    ["M9", 229.54, 17.0], ["M9", 229.54, 21.0], ["M9", 229.54, 25.0], ["M9", 229.54, 29.0], ["M9", 229.54, 33.0],
    ["M9", 229.54, 67.0], ["M9", 229.54, 71.0], ["M9", 229.54, 75.0], ["M9", 229.54, 79.0], ["M9", 229.54, 83.0],
    ["M9", 229.54, 117.0], ["M9", 229.54, 121.0], ["M9", 229.54, 125.0], ["M9", 229.54, 129.0], ["M9", 229.54, 133.0],
    ["M9", 279.54, 17.0], ["M9", 279.54, 21.0], ["M9", 279.54, 25.0], ["M9", 279.54, 29.0], ["M9", 279.54, 33.0],
    ["M9", 279.54, 67.0], ["M9", 279.54, 71.0], ["M9", 279.54, 75.0], ["M9", 279.54, 79.0], ["M9", 279.54, 83.0],
    ["M9", 279.54, 117.0], ["M9", 279.54, 121.0], ["M9", 279.54, 125.0], ["M9", 279.54, 129.0], ["M9", 279.54, 133.0],
    ["M9", 329.54, 17.0], ["M9", 329.54, 21.0], ["M9", 329.54, 25.0], ["M9", 329.54, 29.0], ["M9", 329.54, 33.0],
    ["M9", 329.54, 67.0], ["M9", 329.54, 71.0], ["M9", 329.54, 75.0], ["M9", 329.54, 79.0], ["M9", 329.54, 83.0],
    ["M9", 329.54, 117.0], ["M9", 329.54, 121.0], ["M9", 329.54, 125.0], ["M9", 329.54, 129.0], ["M9", 329.54, 133.0],
    ["M9", 379.54, 17.0], ["M9", 379.54, 21.0], ["M9", 379.54, 25.0], ["M9", 379.54, 29.0], ["M9", 379.54, 33.0],
    ["M9", 379.54, 67.0], ["M9", 379.54, 71.0], ["M9", 379.54, 75.0], ["M9", 379.54, 79.0], ["M9", 379.54, 83.0],
    ["M9", 379.54, 117.0], ["M9", 379.54, 121.0], ["M9", 379.54, 125.0], ["M9", 379.54, 129.0], ["M9", 379.54, 133.0],
    ["M9", 429.54, 17.0], ["M9", 429.54, 21.0], ["M9", 429.54, 25.0], ["M9", 429.54, 29.0], ["M9", 429.54, 33.0],
    ["M9", 429.54, 67.0], ["M9", 429.54, 71.0], ["M9", 429.54, 75.0], ["M9", 429.54, 79.0], ["M9", 429.54, 83.0],
    ["M9", 429.54, 117.0], ["M9", 429.54, 121.0], ["M9", 429.54, 125.0], ["M9", 429.54, 129.0], ["M9", 429.54, 133.0],
    ["M9", 479.54, 17.0], ["M9", 479.54, 21.0], ["M9", 479.54, 25.0], ["M9", 479.54, 29.0], ["M9", 479.54, 33.0],
    ["M9", 479.54, 67.0], ["M9", 479.54, 71.0], ["M9", 479.54, 75.0], ["M9", 479.54, 79.0], ["M9", 479.54, 83.0],
    ["M9", 479.54, 117.0], ["M9", 479.54, 121.0], ["M9", 479.54, 125.0], ["M9", 479.54, 129.0], ["M9", 479.54, 133.0],
    ["M9", 529.54, 17.0], ["M9", 529.54, 21.0], ["M9", 529.54, 25.0], ["M9", 529.54, 29.0], ["M9", 529.54, 33.0],
    ["M9", 529.54, 67.0], ["M9", 529.54, 71.0], ["M9", 529.54, 75.0], ["M9", 529.54, 79.0], ["M9", 529.54, 83.0],
    ["M9", 529.54, 117.0], ["M9", 529.54, 121.0], ["M9", 529.54, 125.0], ["M9", 529.54, 129.0], ["M9", 529.54, 133.0],
    ["M9", 579.54, 17.0], ["M9", 579.54, 21.0], ["M9", 579.54, 25.0], ["M9", 579.54, 29.0], ["M9", 579.54, 33.0],
    ["M9", 579.54, 67.0], ["M9", 579.54, 71.0], ["M9", 579.54, 75.0], ["M9", 579.54, 79.0], ["M9", 579.54, 83.0],
    ["M9", 579.54, 117.0], ["M9", 579.54, 121.0], ["M9", 579.54, 125.0], ["M9", 579.54, 129.0], ["M9", 579.54, 133.0],
    ["M9", 629.54, 17.0], ["M9", 629.54, 21.0], ["M9", 629.54, 25.0], ["M9", 629.54, 29.0], ["M9", 629.54, 33.0],
    ["M9", 629.54, 67.0], ["M9", 629.54, 71.0], ["M9", 629.54, 75.0], ["M9", 629.54, 79.0], ["M9", 629.54, 83.0],
    ["M9", 629.54, 117.0], ["M9", 629.54, 121.0], ["M9", 629.54, 125.0], ["M9", 629.54, 129.0], ["M9", 629.54, 133.0],
    ["M9", 679.54, 17.0], ["M9", 679.54, 21.0], ["M9", 679.54, 25.0], ["M9", 679.54, 29.0], ["M9", 679.54, 33.0],
    ["M9", 679.54, 67.0], ["M9", 679.54, 71.0], ["M9", 679.54, 75.0], ["M9", 679.54, 79.0], ["M9", 679.54, 83.0],
    ["M9", 679.54, 117.0], ["M9", 679.54, 121.0], ["M9", 679.54, 125.0], ["M9", 679.54, 129.0], ["M9", 679.54, 133.0],
]
