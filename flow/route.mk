# ============================================================================
# route.mk
# Settings of the stages from the clock tree to GDS, shared by every level
# ============================================================================
# Clock tree: BUFx12 in the flops' threshold flavour from the root to the
# leaves, wires on M4 to M6.
export MIN_CLOCK_LAYER ?= M4
export CTS_ROOT_BUF    ?= BUFx12_ASAP7_75t_L
export CTS_BUF_LIST    ?= BUFx12_ASAP7_75t_L

# Setup is repaired after the tree with 20 ps in hand, because global
# route parasitics took 25 to 50 ps more from the partitions. Hold keeps
# 4 ps at the fast corner: at 8 ps, every partition input took a chain of
# hold buffers, which the band inputs' 200 ps could not carry at SS.
export SETUP_MARGIN ?= 20
export HOLD_MARGIN  ?= 4

# Setup repair on a routed database keeps this much in hand, in ps.
export ECO_SETUP_MARGIN ?= 8

# Hold repair on a routed database keeps this much in hand, in ps. Routing
# every net again after the repair moved the lane's worst hold endpoint
# from +4.0 to -0.2 ps (run R44), so the lane keeps more (its config.mk).
export ECO_HOLD_MARGIN ?= $(HOLD_MARGIN)

# Hold repair on a routed database buffers no net of more than this many
# loads (eco.tcl).
export HOLD_FANOUT_MAX ?= 16

# Each ECO round cuts a net of more than this many loads whose routed slew
# is over the margin into groups, each behind a buffer of its own
# (split_fanout.tcl); empty leaves every net as it is.
export ECO_SPLIT_FANOUT ?= 24
export ECO_SPLIT_BUFFER ?= BUFx6f_ASAP7_75t_R

# Whether setup repair after the tree and on global route parasitics keeps
# every buffer (cts.tcl, global_route.tcl)
export REPAIR_KEEP_BUFFERS ?= 0

# Slew and capacitance repair after the tree keeps this share of each limit
# in hand, in percent, for the wires that routing lengthens.
export SLEW_MARGIN ?= 0
export CAP_MARGIN  ?= 0

# Global-route capacity left unused on each layer, as the platform's
# default; M2 keeps more for pin access.
export ROUTING_ADJUSTMENT ?= M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# Extra global route options of a level, and whether hold is repaired on
# global route parasitics
export GLOBAL_ROUTE_ARGS ?=
export ROUTE_HOLD_REPAIR ?= 1
export ROUTE_SETUP_REPAIR ?= 1

# Cells without a layout of their own in the kit: the SRAMs.
export GDS_ALLOW_EMPTY = fake.*

# Levels finished from the ECO database. The ECO sizes and swaps threshold
# flavours only, since buffering on the frame partition's routed parasitics
# stopped with RSZ-0075 and then a segmentation fault (run R11).
export ECO_LEVELS ?= mse_lane mse_tx mse_frame
# Levels that take a second ECO round on the first one's database. The
# frame partition's second round took it from -45.8 to -22.1 ps; the
# lane's went from -10.1 to -12.8 ps, so the lane keeps its first (run R22).
# The top's second round repairs slew on the first round's routes: a
# BUFx2 that the first round's slew repair put 147 um ahead of a repeater
# east of the frame partition gave it 340.5 ps once routed (run R31).
export ECO2_LEVELS ?= mse_frame mse_tx
