# ---------------------------------------------------------------
# config.mk  Flow settings of the speed grade pbuf_hs
# ---------------------------------------------------------------
# The settings of pbuf at the speed grade's core period of 870 ps. The
# outline, macros, pins and bumps are those of releases 1.0 and 1.1,
# which pbuf's settings give, so that the speed grade replaces them in
# the chip's floorplan unchanged. What differs is set below.

include $(PBUF_ROOT)/flow/config.mk

# ---------------------------------------------------------------
# Core period
# ---------------------------------------------------------------
# constraints/pbuf.sdc reads the period of clk from PBUF_CLK_PERIOD_PS
export PBUF_CLK_PERIOD_PS     = 870
export ABC_CLOCK_PERIOD_IN_PS = 870

# The queue reset's crossing into clk is bounded by one qclk period
# (constraints/pbuf.sdc); one core period of 870 ps, counted from the
# queue clock's mean arrival and the port's 500 ps budget, left 129 ps
# for the wire from the reset pin to the queues' synchronizers.
export PBUF_QRST_CROSSING_PS  = 1250

# ---------------------------------------------------------------
# Input buffers
# ---------------------------------------------------------------
# Timing-driven global placement buffers the input nets anew and puts
# their first cell among the loads, up to 140 um from the pin. Each
# input whose nearest load lies over 50 um from its pin gets a buffer
# beside the pin right after global placement (flow/input_buffers.tcl).
export POST_GLOBAL_PLACE_TCL    = $(PBUF_ROOT)/flow/input_buffers.tcl
export PBUF_INPUT_BUFFER_UM     = 50
export PBUF_INPUT_BUFFER_CELL   = BUFx4_ASAP7_75t_L
export PBUF_INPUT_BUFFER_REPORT = $(PBUF_BUILD)/input_buffers.txt

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Every signal pin is placed and fixed as release 1.1's hand-off LEF has
# it, so that the speed grade keeps its pin positions and order; the pin
# placer then has nothing left to place.
export PRE_IO_PLACEMENT_TCL = $(PBUF_ROOT)/flow/pins_frozen.tcl
export PBUF_FROZEN_PINS_LEF = $(PBUF_ROOT)/views/eco1/pbuf.lef

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# With pbuf's join of the SRAM clock pins, the descriptor queue's read
# clock went onto a BUFx4 leaf, whose 36 fF then gave 108 ps of slew and
# took its other sinks to 369.4 ps of insertion at SS. Each macro clock
# pin gets a buffer of its own beside the tree buffer that it joins, and
# the tree, as for pbuf_t32, is built from BUFx12f, BUFx16f and BUFx24
# alone, aiming at 50 ps of slew at the registers: pbuf's buffers then
# still reached 349.8 ps, these 323.3 ps.
export PBUF_JOIN_BUFFER  = BUFx12f_ASAP7_75t_SL
export PBUF_TREE_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PBUF_TREE_SLEW_PS = 50
