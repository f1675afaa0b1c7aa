# ------------------------------------------------------------------
# config.mk  ORFS design configuration of the jsi block
# ------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = jsi
export DESIGN_NICKNAME = jsi

export JSI_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export JSI_FLOW    := $(JSI_ROOT)/flow
export JSI_SCRIPTS := $(JSI_FLOW)/scripts

export NUM_CORES ?= 8

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

# Written by flow/tech/make_tech.tcl before any stage runs. The platform
# overwrites DONT_USE_CELLS, so the Makefile passes JSI_DONT_USE_CELLS
# in its place on the command line.
include $(WORK_HOME)/tech/tech.mk

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------

JSI_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(JSI_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(JSI_ROOT)/,$(JSI_RTL))

export SDC_FILE               = $(JSI_FLOW)/constraints/func.sdc

# Every stage times scan_en as an input rather than holding it, so that
# placement buffers it and repair sees the shift paths
export JSI_FLOW_TEST_PINS_FREE = 1
export JSI_SDC_FILE           = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# Every array in the RTL is meant as flops, since the SRAMs are macros.
# slang would infer memories from them, and memory_map leaves a memory
# unmapped when its entries have clock gates of their own.
export SYNTH_SLANG_ARGS   = --no-implicit-memories

export SYNTH_SCRIPT       = $(JSI_FLOW)/yosys/synth.tcl
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline fixed at RTL freeze from the frozen netlist (specification,
# section 12.1). The floorplan hook derives it again and stops when the
# netlist no longer gives it.
export CORE_AREA            = 2.160 2.160 198.774 166.050
export DIE_AREA             = 0.000 0.000 200.934 168.210
export JSI_UTILIZATION      = 53
export JSI_ASPECT           = 1.2
export JSI_CORE_MARGIN      = 2.16
export JSI_KEEPOUT          = 20

export PRE_FLOORPLAN_TCL    = $(JSI_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL   = $(JSI_SCRIPTS)/floorplan_setup.tcl
export JSI_MAX_FANOUT       = 32
export IO_CONSTRAINTS       = $(JSI_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(JSI_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(JSI_SCRIPTS)/macro_check.tcl

export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export TAPCELL_TCL          = $(JSI_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(JSI_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(JSI_SCRIPTS)/pdn_finish.tcl

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Clusters of spare cells for changes in metal alone (specification,
# section 12.5), placed and fixed at the end of the floorplan by
# flow/scripts/spare_place.tcl. Centres lie on a lattice of
# JSI_SPARE_PITCH um over the core and of JSI_SPARE_ZONE_PITCH um in the
# dense zones (APB and status, error path, tape output control, each
# JSI_SPARE_ZONE_DEPTH um deep); centres over a macro or the keep-out are
# dropped, and clusters are added until every site lies within
# JSI_SPARE_REACH um of a cluster centre. No spare stands within
# JSI_SPARE_MACRO_CLEAR um of a macro. Each cluster holds
# JSI_SPARE_CELLS (master:count:constant on its inputs), JSI_SPARE_FLOPS
# registers on the tree (JSI_SPARE_BAND_FLOPS in the APB band, half of
# them on pclk), a TIEHI and a TIELO. The mix is that of the control
# logic of the synthesized netlist (flow/scripts/spare_mix.py).
export JSI_SPARE_PITCH       = 30
export JSI_SPARE_ZONE_PITCH  = 20
export JSI_SPARE_ZONE_DEPTH  = 24
export JSI_SPARE_REACH       = 25
export JSI_SPARE_MACRO_CLEAR = 3
export JSI_SPARE_FLOPS       = 3
export JSI_SPARE_BAND_FLOPS  = 4

# The spare registers' clock pins are tied low (tie) or joined to the
# tree as balanced sinks (tree). On the tree of trial s2 the 189 spare
# sinks cost 0.48 mW of clock network and 13 ps of spread at the tree
# stage's global-route estimate (runs/spares.rst, section 5).
export JSI_SPARE_CLOCK       = tie
export JSI_SPARE_FLOP_CELL   = DFFHQNx1_ASAP7_75t_L
export JSI_SPARE_CELLS       = NAND2x1_ASAP7_75t_R:2:hi \
                               BUFx2_ASAP7_75t_R:2:lo \
                               INVx1_ASAP7_75t_R:2:lo \
                               OA21x2_ASAP7_75t_R:2:hi \
                               OA211x2_ASAP7_75t_R:2:hi \
                               AND2x2_ASAP7_75t_R:2:hi \
                               NOR2x1_ASAP7_75t_R:2:lo \
                               AO21x1_ASAP7_75t_R:2:lo

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Slew and capacitance repair aims 10% under the limits at every stage,
# because in pass2 eleven pins rose to 4% over the 320 ps slew limit
# between global routing and extraction.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10

export PRE_GLOBAL_PLACE_TCL   = $(JSI_SCRIPTS)/place_gate.tcl
export POST_RESIZE_TCL        = $(JSI_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(JSI_SCRIPTS)/place_check.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Timing repair after the tree runs in the hook, after the SDC is read
# again with the tree built, so that port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(JSI_SCRIPTS)/cts_prepare.tcl

# Every clock gate with buffers below it moves to the tree's leaves, a
# copy after each leaf buffer, so that its enable path loses one stage of
# insertion delay rather than its whole subtree. The copies take the
# strongest gate, since each drives a leaf net that a BUFx8 drove before
# (with ICGx4 in trial exp-gate, the worst estimated clock pin slew rose
# from 41 to 59 ps). Every cell that the flow adds to the tree is SLVT,
# as the tree builder's buffers are.
export JSI_GATE_CLONE_CELL    = ICGx8DC_ASAP7_75t_SL

# With the flat scheme the gated registers join the clk net before the
# tree is built, so that one tree reaches every register, and each gate is
# copied on every leaf net that clocks its registers. The subtree scheme
# keeps the tree builder's subtree below each gate.
export JSI_GATE_SCHEME        = flat

# In the flat scheme, each gate's registers are halved by position until a
# part spans at most JSI_GATE_COPY_SPAN um, holds at most
# JSI_GATE_COPY_FANOUT registers and overlaps no macro, and each part gets
# a copy at the leaf level (JSI_GATE_COPY_GROUPS = 1). Otherwise every
# leaf net that clocks registers of a gate gets a copy after it.
export JSI_GATE_COPY_GROUPS   = 1
export JSI_GATE_COPY_FANOUT   = 16
export JSI_GATE_LEAF_CLEANUP  = 1
export JSI_GATE_BUFFER_CELL   = BUFx4_ASAP7_75t_SL

# The registers of each copy decide where its last clock stage stands:
# they are halved until each part spans at most JSI_GATE_COPY_SPAN um
# (half perimeter), and each part is driven from its centre, by a copy
# of the gate (JSI_GATE_COPY_MODE = copies) or by a clock buffer behind
# the copy, which then stays beside its leaf buffer (buffers). A copy
# whose registers fit and whose centre lies within JSI_GATE_COPY_FAR um
# is left as it is (flow/scripts/clock_gate_clone.tcl). From the placement
# of pass5, copies at a span of 25 um (trial pass9e) gave a worst TT clock
# pin slew of 44.1 ps at the global-route estimate, against 65.8 ps with
# the copies at their leaf buffers (pass7); buffers behind the copies
# (pass9d, pass9f) lost setup or hold at global route
# (runs/clock_tree.rst, "Gate copies by their registers").
export JSI_GATE_COPY_MODE     = copies
export JSI_GATE_COPY_SPAN     = 25
export JSI_GATE_COPY_FAR      = 10
export JSI_GATE_PART_CELL     = BUFx4_ASAP7_75t_SL
export JSI_MACRO_CLOCK_CELL   = BUFx8_ASAP7_75t_SL
export JSI_MACRO_LATE_WEIGHT  = 2
export JSI_MACRO_LEAD_GRT     = 22

# Leaf balancing. One SLVT buffer ahead of a tree cell adds about 20 ps
# at SS. Leaves are raised toward the arrival below which
# JSI_BALANCE_QUANTILE of the registers lie, less a window on the trial
# global route (below).
export JSI_BALANCE_CLOCKS     = clk pclk
export JSI_BALANCE_CELL       = BUFx2_ASAP7_75t_SL
export JSI_BALANCE_SPLIT_CELL = BUFx4_ASAP7_75t_SL
export JSI_BALANCE_STEP       = 20
export JSI_BALANCE_QUANTILE   = 0.99

# The placement estimate misplaced the register arrivals of pass12 by up
# to 54 ps against sign-off, so the tree is balanced on the trial global
# route alone (JSI_BALANCE_CTS = 0)
export JSI_BALANCE_CTS        = 0
export POST_CTS_TCL           = $(JSI_SCRIPTS)/post_cts.tcl

# Registers whose input port paths have under 40 ps of setup slack after
# the tree (placement estimate, before repair) are clocked one balancing
# step later, if the paths that they launch keep 40 ps beyond the step and
# their clock stays within 25 ps after the register mean
# (flow/scripts/port_skew.tcl). On the placement of pass5, 20 ps delayed
# 236 registers and global route read -15.5 ps (trial pass6); 40 ps
# delayed 243 and global route read +8.5 ps (pass6c, the same at 4 and 8
# threads). Which of the seven more registers made the difference was not
# examined. A buffer takes at most JSI_PORT_SKEW_FANOUT registers of one
# leaf within JSI_PORT_SKEW_SPAN um (half perimeter), a group still more
# than JSI_PORT_SKEW_LATE ps after the mean once timed with its buffer is
# undone (runs/clock_tree.rst, "Fixes after pass6").
export JSI_PORT_SKEW_SLACK    = 40
export JSI_PORT_SKEW_ROOM     = 40
export JSI_PORT_SKEW_LATE     = 25
export JSI_PORT_SKEW_FANOUT   = 8
export JSI_PORT_SKEW_SPAN     = 10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Slew repair at global route aims 30% under the limit. On the routed
# block of pass5, sign-off's slew on the 256 pins over 250 ps was up to
# 1.39 times the global-route estimate (0.72 of it on one net), and one
# net passed repair at a 10% margin and reached 332 ps against 320 ps.
export JSI_SLEW_MARGIN_GRT   = 30

# At the end of the tree stage the clock is balanced again on the
# estimate of a trial global route, and the macro clock buffers choose
# their taps again (flow/scripts/clock_route.tcl). The early leaves are
# raised to within JSI_BALANCE_WINDOW_GRT ps below the arrival under which
# JSI_BALANCE_QUANTILE of the registers lie. The
# post-tree hook repairs setup alone, and hold is repaired at global
# route with JSI_HOLD_CELL (flow/scripts/grt_repair.tcl).
export JSI_GRT_CLOCK          = 1
export JSI_BALANCE_WINDOW_GRT = 35

# Before that balance, tree buffers on nets that span more than
# JSI_CLOCK_LONG_NET um take JSI_CLOCK_STRONG_CELL
export JSI_CLOCK_LONG_NET     = 30
export JSI_CLOCK_STRONG_CELL  = BUFx12_ASAP7_75t_SL
export JSI_HOLD_CELL          = HB4xp67_ASAP7_75t_R

export PRE_GLOBAL_ROUTE_TCL  = $(JSI_SCRIPTS)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(JSI_SCRIPTS)/grt_report.tcl

# The technology LEF spaces V1 cuts 18 nm apart, where the kit's rules ask
# 23 nm corner to corner between end-capped cuts (V1.S.2). A keep-out around
# every cell's own V1 cuts holds the router's vias off them, and is taken
# away again after routing (runs/drc.rst).
export PRE_DETAIL_ROUTE_TCL  = $(JSI_SCRIPTS)/route_rules.tcl
export POST_DETAIL_ROUTE_TCL = $(JSI_SCRIPTS)/route_rules_clear.tcl

# ------------------------------------------------------------------
# Routed ECO
# ------------------------------------------------------------------

# The ECO stage repairs the routed block on the sign-off run's own
# parasitics. Release 1.4 must be no worse than release 1.3 (setup +7.3 ps
# at SS, hold +2.8 ps at FF); the routed trial t16 came to the ECO at
# +2.6 and -9.5 ps. The setup margin lies 2.7 ps above release 1.3's
# figure. The hold margin covers the gap that the trial eco-t16 showed
# between the ECO's own view (changed nets estimated from placement) and
# sign-off: at a margin of 5 ps the ECO read +5.0 ps and sign-off +1.8 ps
# on one macro input behind a new hold buffer, 3.2 ps apart, and +4.75 ps
# and more on every other endpoint (runs/eco.rst, section 19). 8 ps is the
# target of +2.8 ps plus that gap plus 2 ps.
export JSI_SETUP_MARGIN_ECO = 10
export JSI_HOLD_MARGIN_ECO  = 8

# Wire model of the fast corner in the ECO (kohm/um, fF/um). Signal nets
# under 20 um of the routed block of pass13 extract at a median of 0.170
# and a first quartile of 0.140 fF per Steiner micron, against the 0.187
# of the placement model, which is fitted on nets over 20 um. The first
# quartile keeps hold at the fast corner from reading optimistic.
export JSI_ECO_HOLD_WIRE_RC = -resistance 3.03776e-02 -capacitance 1.40e-01

# Rounds of repair, each judged on the sign-off parasitics of every net
# whose pins did not change (flow/scripts/eco.tcl)
export JSI_ECO_ROUNDS       = 3

# A pin that the ECO's router finds without access, with no new or
# resized cell beside it, costs the wires of its net if the net has at
# most this many pins; a larger net stops the stage
export JSI_ECO_REROUTE_PINS = 12

# A port skew group whose latest register lies more than this many ps
# after the clk register mean on the sign-off parasitics goes back onto its
# leaf (limit 45.5 ps, 5% of the period)
export JSI_ECO_PORT_LATE    = 40

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# The hooks print the slack of each stage, so the stock metrics, which
# take minutes a stage, are left out
export SKIP_REPORT_METRICS = 1
