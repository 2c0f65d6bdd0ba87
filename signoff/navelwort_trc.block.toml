# ------------------------------------------------------------------
# navelwort_trc.block.toml  Modes, macros, scan and power feed
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name           = "func"
sdc            = ["constraints/func.sdc"]

[[mode]]
name           = "shift"
sdc            = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name           = "fakeregfile_128x64"
model          = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name           = "fakeregfile_64x64"
model          = ["sim/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold           = { scan_en = 0, test_mode = 0 }
ports          = ["scan_in", "scan_out"]
stage          = "layout"
reason         = "scan flops, chains and lockup latches are inserted after synthesis"

# A chain that runs from one clock's flops into another's goes through
# a lockup latch, so shift holds on a skewed clock
[[allow]]
what           = "latch"
names          = ["scan_lockup_*"]
reason         = "lockup latches where a scan chain changes clock"

# Interface specification, section 1.1: DW0 bit 17 is not a field the block
# uses, and a 4 DW address takes DW3[31:2] only. The APB address is a word
# address (section 1.3).
[[allow]]
what           = "unread_input"
names          = ["rx_tap_hdr[17]", "rx_tap_hdr[96]", "rx_tap_hdr[97]",
                  "rx_tap_hdr[145]", "rx_tap_hdr[224]", "rx_tap_hdr[225]",
                  "tx_tap_hdr[17]", "tx_tap_hdr[96]", "tx_tap_hdr[97]",
                  "tx_tap_hdr[145]", "tx_tap_hdr[224]", "tx_tap_hdr[225]",
                  "apb_paddr[0]", "apb_paddr[1]"]
reason         = "header bits outside every field the block decodes, and the byte offset of a word address"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The chip's bumps land on every sixth M9 strap of each rail, about
# 43 um apart across and 46 um along the straps (integration notes,
# section 9). Fed along the whole of each strap, the drop would read low.
[power]
mode           = "func"
sources.VDD    = [["M9",  12.92, 25.4], ["M9",  12.92, 71.8], ["M9",  12.92, 118.2],
                  ["M9",  56.12, 25.4], ["M9",  56.12, 71.8], ["M9",  56.12, 118.2],
                  ["M9",  99.32, 25.4], ["M9",  99.32, 71.8], ["M9",  99.32, 118.2],
                  ["M9", 142.52, 25.4], ["M9", 142.52, 71.8], ["M9", 142.52, 118.2],
                  ["M9", 185.72, 25.4], ["M9", 185.72, 71.8], ["M9", 185.72, 118.2],
                  ["M9", 228.92, 25.4], ["M9", 228.92, 71.8], ["M9", 228.92, 118.2],
                  ["M9", 272.12, 25.4], ["M9", 272.12, 71.8], ["M9", 272.12, 118.2]]
sources.VSS    = [["M9",  31.32, 25.4], ["M9",  31.32, 71.8], ["M9",  31.32, 118.2],
                  ["M9",  74.52, 25.4], ["M9",  74.52, 71.8], ["M9",  74.52, 118.2],
                  ["M9", 117.72, 25.4], ["M9", 117.72, 71.8], ["M9", 117.72, 118.2],
                  ["M9", 160.92, 25.4], ["M9", 160.92, 71.8], ["M9", 160.92, 118.2],
                  ["M9", 204.12, 25.4], ["M9", 204.12, 71.8], ["M9", 204.12, 118.2],
                  ["M9", 247.32, 25.4], ["M9", 247.32, 71.8], ["M9", 247.32, 118.2]]
