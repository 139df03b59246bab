# ================================================================
# becrux_psc_eco.toml
# Becrux-PSC sign-off of a metal-only ECO
# ================================================================

include  = "signoff/becrux_psc.limits.toml"
name     = "becrux_psc_eco-$change"
design   = "build/eco/$change/design.json"
patience = 8

# The change judged, as make eco-metal ECO=NAME built it in build/eco/NAME.
# Its layout is the base release's with the change in metal, its netlist is
# synthesized from the base commit's sources with the change's RTL patch,
# and the base link points at the layout of the base release.
[vars]
change  = "version_bit1"
sources = "build/eco/$change/src"

[files]
synth = "$sources/build/synth/becrux_psc.v"
def   = "build/eco/$change/layout/final.def"
gds   = "build/eco/$change/layout/final.gds"

# ---------------------------------------------------------------- frozen

# Every cell stays where the base release put it, fill included, and so do
# the pins, the outline and the supply layers from V7 up. M1 is not held,
# because a pin that leaves its net loses the VIA12 on it.
[frozen]
start  = "build/eco/$change/base/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["$sources/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sources/constraints/shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["$sources/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["$sources/tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "registers are word-addressed, a sequential transfer is taken like a non-sequential one, and no writable field lies above bit 5"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.q"]
to     = ["u_host_unit.u_core_reset_sync.meta"]
reason = "the core reset is copied into hclk so that the AHB side can refuse core-register accesses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_unit.u_ahb_slave.bridge_request"]
reason = "four-phase bridge request from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_unit.u_core_registers.bridge_acknowledge"]
reason = "four-phase bridge acknowledge from clk into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_host_unit.u_ahb_slave.bridge_index", "u_host_unit.u_ahb_slave.bridge_write", "u_host_unit.u_ahb_slave.bridge_wdata"]
reason = "request payload, loaded only while the acknowledge is low and held until it falls, read on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_host_unit.u_core_registers.bridge_rdata"]
reason = "read data, loaded with the access and held while the acknowledge is high, read on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn", "u_core_reset_sync.q", "u_host_unit.u_ahb_slave.bridge_request", "u_host_unit.u_core_registers.bridge_acknowledge",
          "u_host_unit.u_ahb_slave.bridge_index", "u_host_unit.u_ahb_slave.bridge_write", "u_host_unit.u_ahb_slave.bridge_wdata",
          "u_host_unit.u_core_registers.bridge_rdata"]
modes  = ["shift"]
reason = "in shift the scan muxes in front of every synchronizer stage are live and no functional transfer crosses"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "the scan enable is timed against clk and stays high through a whole shift, changing only while the tester holds both clocks"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"

# The feed points of signoff/becrux_psc.toml. A metal-only change keeps the
# grid, so they are the base release's too.
sources.VDD = [
    ["M9",   31.160,   19.000], ["M9",   31.160,   23.000], ["M9",   31.160,   27.000], ["M9",   31.160,   31.000],
    ["M9",   23.160,   19.000], ["M9",   23.160,   23.000], ["M9",   23.160,   27.000], ["M9",   23.160,   31.000],
    ["M9",   31.160,   69.000], ["M9",   31.160,   73.000], ["M9",   31.160,   77.000], ["M9",   31.160,   81.000],
    ["M9",   23.160,   69.000], ["M9",   23.160,   73.000], ["M9",   23.160,   77.000], ["M9",   23.160,   81.000],
    ["M9",   31.160,  119.000], ["M9",   31.160,  123.000], ["M9",   31.160,  127.000], ["M9",   31.160,  131.000],
    ["M9",   23.160,  119.000], ["M9",   23.160,  123.000], ["M9",   23.160,  127.000], ["M9",   23.160,  131.000],
    ["M9",   31.160,  169.000], ["M9",   31.160,  173.000], ["M9",   31.160,  177.000], ["M9",   31.160,  181.000],
    ["M9",   23.160,  169.000], ["M9",   23.160,  173.000], ["M9",   23.160,  177.000], ["M9",   23.160,  181.000],
    ["M9",   31.160,  219.000], ["M9",   31.160,  223.000], ["M9",   31.160,  227.000], ["M9",   31.160,  231.000],
    ["M9",   23.160,  219.000], ["M9",   23.160,  223.000], ["M9",   23.160,  227.000], ["M9",   23.160,  231.000],
    ["M9",   31.160,  269.000], ["M9",   31.160,  273.000], ["M9",   31.160,  277.000], ["M9",   31.160,  281.000],
    ["M9",   23.160,  269.000], ["M9",   23.160,  273.000], ["M9",   23.160,  277.000], ["M9",   23.160,  281.000],
    ["M9",   31.160,  319.000], ["M9",   31.160,  323.000], ["M9",   31.160,  327.000], ["M9",   31.160,  331.000],
    ["M9",   23.160,  319.000], ["M9",   23.160,  323.000], ["M9",   23.160,  327.000], ["M9",   23.160,  331.000],
    ["M9",   79.160,   19.000], ["M9",   79.160,   23.000], ["M9",   79.160,   27.000], ["M9",   79.160,   31.000],
    ["M9",   71.160,   19.000], ["M9",   71.160,   23.000], ["M9",   71.160,   27.000], ["M9",   71.160,   31.000],
    ["M9",   79.160,   69.000], ["M9",   79.160,   73.000], ["M9",   79.160,   77.000], ["M9",   79.160,   81.000],
    ["M9",   71.160,   69.000], ["M9",   71.160,   73.000], ["M9",   71.160,   77.000], ["M9",   71.160,   81.000],
    ["M9",   79.160,  119.000], ["M9",   79.160,  123.000], ["M9",   79.160,  127.000], ["M9",   79.160,  131.000],
    ["M9",   71.160,  119.000], ["M9",   71.160,  123.000], ["M9",   71.160,  127.000], ["M9",   71.160,  131.000],
    ["M9",   79.160,  169.000], ["M9",   79.160,  173.000], ["M9",   79.160,  177.000], ["M9",   79.160,  181.000],
    ["M9",   71.160,  169.000], ["M9",   71.160,  173.000], ["M9",   71.160,  177.000], ["M9",   71.160,  181.000],
    ["M9",   79.160,  219.000], ["M9",   79.160,  223.000], ["M9",   79.160,  227.000], ["M9",   79.160,  231.000],
    ["M9",   71.160,  219.000], ["M9",   71.160,  223.000], ["M9",   71.160,  227.000], ["M9",   71.160,  231.000],
    ["M9",   79.160,  269.000], ["M9",   79.160,  273.000], ["M9",   79.160,  277.000], ["M9",   79.160,  281.000],
    ["M9",   71.160,  269.000], ["M9",   71.160,  273.000], ["M9",   71.160,  277.000], ["M9",   71.160,  281.000],
    ["M9",   79.160,  319.000], ["M9",   79.160,  323.000], ["M9",   79.160,  327.000], ["M9",   79.160,  331.000],
    ["M9",   71.160,  319.000], ["M9",   71.160,  323.000], ["M9",   71.160,  327.000], ["M9",   71.160,  331.000],
    ["M9",  127.160,   19.000], ["M9",  127.160,   23.000], ["M9",  127.160,   27.000], ["M9",  127.160,   31.000],
    ["M9",  119.160,   19.000], ["M9",  119.160,   23.000], ["M9",  119.160,   27.000], ["M9",  119.160,   31.000],
    ["M9",  127.160,   69.000], ["M9",  127.160,   73.000], ["M9",  127.160,   77.000], ["M9",  127.160,   81.000],
    ["M9",  119.160,   69.000], ["M9",  119.160,   73.000], ["M9",  119.160,   77.000], ["M9",  119.160,   81.000],
    ["M9",  127.160,  119.000], ["M9",  127.160,  123.000], ["M9",  127.160,  127.000], ["M9",  127.160,  131.000],
    ["M9",  119.160,  119.000], ["M9",  119.160,  123.000], ["M9",  119.160,  127.000], ["M9",  119.160,  131.000],
    ["M9",  127.160,  169.000], ["M9",  127.160,  173.000], ["M9",  127.160,  177.000], ["M9",  127.160,  181.000],
    ["M9",  119.160,  169.000], ["M9",  119.160,  173.000], ["M9",  119.160,  177.000], ["M9",  119.160,  181.000],
    ["M9",  127.160,  219.000], ["M9",  127.160,  223.000], ["M9",  127.160,  227.000], ["M9",  127.160,  231.000],
    ["M9",  119.160,  219.000], ["M9",  119.160,  223.000], ["M9",  119.160,  227.000], ["M9",  119.160,  231.000],
    ["M9",  127.160,  269.000], ["M9",  127.160,  273.000], ["M9",  127.160,  277.000], ["M9",  127.160,  281.000],
    ["M9",  119.160,  269.000], ["M9",  119.160,  273.000], ["M9",  119.160,  277.000], ["M9",  119.160,  281.000],
    ["M9",  127.160,  319.000], ["M9",  127.160,  323.000], ["M9",  127.160,  327.000], ["M9",  127.160,  331.000],
    ["M9",  119.160,  319.000], ["M9",  119.160,  323.000], ["M9",  119.160,  327.000], ["M9",  119.160,  331.000],
    ["M9",  175.160,   19.000], ["M9",  175.160,   23.000], ["M9",  175.160,   27.000], ["M9",  175.160,   31.000],
    ["M9",  167.160,   19.000], ["M9",  167.160,   23.000], ["M9",  167.160,   27.000], ["M9",  167.160,   31.000],
    ["M9",  175.160,   69.000], ["M9",  175.160,   73.000], ["M9",  175.160,   77.000], ["M9",  175.160,   81.000],
    ["M9",  167.160,   69.000], ["M9",  167.160,   73.000], ["M9",  167.160,   77.000], ["M9",  167.160,   81.000],
    ["M9",  175.160,  119.000], ["M9",  175.160,  123.000], ["M9",  175.160,  127.000], ["M9",  175.160,  131.000],
    ["M9",  167.160,  119.000], ["M9",  167.160,  123.000], ["M9",  167.160,  127.000], ["M9",  167.160,  131.000],
    ["M9",  175.160,  169.000], ["M9",  175.160,  173.000], ["M9",  175.160,  177.000], ["M9",  175.160,  181.000],
    ["M9",  167.160,  169.000], ["M9",  167.160,  173.000], ["M9",  167.160,  177.000], ["M9",  167.160,  181.000],
    ["M9",  175.160,  219.000], ["M9",  175.160,  223.000], ["M9",  175.160,  227.000], ["M9",  175.160,  231.000],
    ["M9",  167.160,  219.000], ["M9",  167.160,  223.000], ["M9",  167.160,  227.000], ["M9",  167.160,  231.000],
    ["M9",  175.160,  269.000], ["M9",  175.160,  273.000], ["M9",  175.160,  277.000], ["M9",  175.160,  281.000],
    ["M9",  167.160,  269.000], ["M9",  167.160,  273.000], ["M9",  167.160,  277.000], ["M9",  167.160,  281.000],
    ["M9",  175.160,  319.000], ["M9",  175.160,  323.000], ["M9",  175.160,  327.000], ["M9",  175.160,  331.000],
    ["M9",  167.160,  319.000], ["M9",  167.160,  323.000], ["M9",  167.160,  327.000], ["M9",  167.160,  331.000]
]
sources.VSS = [
    ["M9",   51.160,   44.000], ["M9",   51.160,   48.000], ["M9",   51.160,   52.000], ["M9",   51.160,   56.000],
    ["M9",   43.160,   44.000], ["M9",   43.160,   48.000], ["M9",   43.160,   52.000], ["M9",   43.160,   56.000],
    ["M9",   51.160,   94.000], ["M9",   51.160,   98.000], ["M9",   51.160,  102.000], ["M9",   51.160,  106.000],
    ["M9",   43.160,   94.000], ["M9",   43.160,   98.000], ["M9",   43.160,  102.000], ["M9",   43.160,  106.000],
    ["M9",   51.160,  144.000], ["M9",   51.160,  148.000], ["M9",   51.160,  152.000], ["M9",   51.160,  156.000],
    ["M9",   43.160,  144.000], ["M9",   43.160,  148.000], ["M9",   43.160,  152.000], ["M9",   43.160,  156.000],
    ["M9",   51.160,  194.000], ["M9",   51.160,  198.000], ["M9",   51.160,  202.000], ["M9",   51.160,  206.000],
    ["M9",   43.160,  194.000], ["M9",   43.160,  198.000], ["M9",   43.160,  202.000], ["M9",   43.160,  206.000],
    ["M9",   51.160,  244.000], ["M9",   51.160,  248.000], ["M9",   51.160,  252.000], ["M9",   51.160,  256.000],
    ["M9",   43.160,  244.000], ["M9",   43.160,  248.000], ["M9",   43.160,  252.000], ["M9",   43.160,  256.000],
    ["M9",   51.160,  294.000], ["M9",   51.160,  298.000], ["M9",   51.160,  302.000], ["M9",   51.160,  306.000],
    ["M9",   43.160,  294.000], ["M9",   43.160,  298.000], ["M9",   43.160,  302.000], ["M9",   43.160,  306.000],
    ["M9",   51.160,  344.000], ["M9",   51.160,  348.000], ["M9",   51.160,  352.000], ["M9",   43.160,  344.000],
    ["M9",   43.160,  348.000], ["M9",   43.160,  352.000], ["M9",  107.160,   44.000], ["M9",  107.160,   48.000],
    ["M9",  107.160,   52.000], ["M9",  107.160,   56.000], ["M9",   99.160,   44.000], ["M9",   99.160,   48.000],
    ["M9",   99.160,   52.000], ["M9",   99.160,   56.000], ["M9",  107.160,   94.000], ["M9",  107.160,   98.000],
    ["M9",  107.160,  102.000], ["M9",  107.160,  106.000], ["M9",   99.160,   94.000], ["M9",   99.160,   98.000],
    ["M9",   99.160,  102.000], ["M9",   99.160,  106.000], ["M9",  107.160,  144.000], ["M9",  107.160,  148.000],
    ["M9",  107.160,  152.000], ["M9",  107.160,  156.000], ["M9",   99.160,  144.000], ["M9",   99.160,  148.000],
    ["M9",   99.160,  152.000], ["M9",   99.160,  156.000], ["M9",  107.160,  194.000], ["M9",  107.160,  198.000],
    ["M9",  107.160,  202.000], ["M9",  107.160,  206.000], ["M9",   99.160,  194.000], ["M9",   99.160,  198.000],
    ["M9",   99.160,  202.000], ["M9",   99.160,  206.000], ["M9",  107.160,  244.000], ["M9",  107.160,  248.000],
    ["M9",  107.160,  252.000], ["M9",  107.160,  256.000], ["M9",   99.160,  244.000], ["M9",   99.160,  248.000],
    ["M9",   99.160,  252.000], ["M9",   99.160,  256.000], ["M9",  107.160,  294.000], ["M9",  107.160,  298.000],
    ["M9",  107.160,  302.000], ["M9",  107.160,  306.000], ["M9",   99.160,  294.000], ["M9",   99.160,  298.000],
    ["M9",   99.160,  302.000], ["M9",   99.160,  306.000], ["M9",  107.160,  344.000], ["M9",  107.160,  348.000],
    ["M9",  107.160,  352.000], ["M9",   99.160,  344.000], ["M9",   99.160,  348.000], ["M9",   99.160,  352.000],
    ["M9",  155.160,   44.000], ["M9",  155.160,   48.000], ["M9",  155.160,   52.000], ["M9",  155.160,   56.000],
    ["M9",  147.160,   44.000], ["M9",  147.160,   48.000], ["M9",  147.160,   52.000], ["M9",  147.160,   56.000],
    ["M9",  155.160,   94.000], ["M9",  155.160,   98.000], ["M9",  155.160,  102.000], ["M9",  155.160,  106.000],
    ["M9",  147.160,   94.000], ["M9",  147.160,   98.000], ["M9",  147.160,  102.000], ["M9",  147.160,  106.000],
    ["M9",  155.160,  144.000], ["M9",  155.160,  148.000], ["M9",  155.160,  152.000], ["M9",  155.160,  156.000],
    ["M9",  147.160,  144.000], ["M9",  147.160,  148.000], ["M9",  147.160,  152.000], ["M9",  147.160,  156.000],
    ["M9",  155.160,  194.000], ["M9",  155.160,  198.000], ["M9",  155.160,  202.000], ["M9",  155.160,  206.000],
    ["M9",  147.160,  194.000], ["M9",  147.160,  198.000], ["M9",  147.160,  202.000], ["M9",  147.160,  206.000],
    ["M9",  155.160,  244.000], ["M9",  155.160,  248.000], ["M9",  155.160,  252.000], ["M9",  155.160,  256.000],
    ["M9",  147.160,  244.000], ["M9",  147.160,  248.000], ["M9",  147.160,  252.000], ["M9",  147.160,  256.000],
    ["M9",  155.160,  294.000], ["M9",  155.160,  298.000], ["M9",  155.160,  302.000], ["M9",  155.160,  306.000],
    ["M9",  147.160,  294.000], ["M9",  147.160,  298.000], ["M9",  147.160,  302.000], ["M9",  147.160,  306.000],
    ["M9",  155.160,  344.000], ["M9",  155.160,  348.000], ["M9",  155.160,  352.000], ["M9",  147.160,  344.000],
    ["M9",  147.160,  348.000], ["M9",  147.160,  352.000], ["M9",  195.160,   44.000], ["M9",  195.160,   48.000],
    ["M9",  195.160,   52.000], ["M9",  195.160,   56.000], ["M9",  195.160,   94.000], ["M9",  195.160,   98.000],
    ["M9",  195.160,  102.000], ["M9",  195.160,  106.000], ["M9",  195.160,  144.000], ["M9",  195.160,  148.000],
    ["M9",  195.160,  152.000], ["M9",  195.160,  156.000], ["M9",  195.160,  194.000], ["M9",  195.160,  198.000],
    ["M9",  195.160,  202.000], ["M9",  195.160,  206.000], ["M9",  195.160,  244.000], ["M9",  195.160,  248.000],
    ["M9",  195.160,  252.000], ["M9",  195.160,  256.000], ["M9",  195.160,  294.000], ["M9",  195.160,  298.000],
    ["M9",  195.160,  302.000], ["M9",  195.160,  306.000], ["M9",  195.160,  344.000], ["M9",  195.160,  348.000],
    ["M9",  195.160,  352.000]
]
