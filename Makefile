# rqt_lane build: OpenROAD-flow-scripts stage by stage into build/flow

NUM_CORES ?= 8
# Detailed routing peaked at 44 GB of the machine's 47 with 12 threads, so it runs at 8. Results
# repeat only at the same thread counts.
ROUTE_CORES ?= 8
ECO_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff

# The block that the stages, sign-off, the own checks and the hand-off work on.
#
# The repository holds release 1.4.1's RTL and testbench. Each older release is built from a copy
# of the repository with the later releases' patches (eco/) taken back, newest first: release 1.2's
# sources in build/base-1.2/src, and release 1.3's, which release 1.4 shares, in
# build/base-1.4/src. Releases 1.1.1 and 1.2 are built from release 1.2's sources. Release 1.2's
# block recovers power and area from release 1.1.1's synthesized netlist and floorplan, with its
# placement and clock-tree settings in flow/config_1_2.mk, and has flow, sign-off, check and
# hand-off folders of its own (build/flow-1.2 and so on). BLOCK=1.1.1 builds release 1.1.1's block
# from flow/config.mk into build/flow exactly as released. Release 1.3 is an ECO on release 1.2's
# routed block (below). Release 1.4, the 1.143 GHz grade, is a block of its own from release 1.3's
# RTL, with flow/config_1_4.mk and its constraints from synthesis on, in build/flow-1.4. Release
# 1.4.1 puts spare cells, revision cells and the new ID read path into the fill of release 1.4's
# routed block, and is the default. Nothing of one block is read or rebuilt for another.
BLOCK ?= 1.5
BASE12 := build/base-1.2
BASE14 := build/base-1.4
BASE141 := build/base-1.4.1
ECO13_PATCHES := eco/tests.patch eco/rtl.patch
ECO141_PATCHES := eco/1_4_1.tests.patch eco/1_4_1.rtl.patch
ECO15_PATCHES := eco/1_5.tests.patch eco/1_5.rtl.patch
ifeq ($(BLOCK),1.1.1)
BLOCK_CONFIG :=
BLOCK_HOOKS :=
BLOCK_SUFFIX :=
BLOCK_SOURCES := $(BASE12)
BLOCK_COPY := base_copy
ECO_TCL := flow/eco.tcl
else ifneq ($(filter 1.2 1.3,$(BLOCK)),)
BLOCK_CONFIG := $(CURDIR)/flow/config_1_2.mk
BLOCK_HOOKS := $(sort $(wildcard flow/recovery/*.tcl))
BLOCK_SUFFIX := -1.2
BLOCK_SOURCES := $(BASE12)
BLOCK_COPY := base_copy
ECO_TCL := flow/eco_1_2.tcl
else ifneq ($(filter 1.4 1.4.1 1.5,$(BLOCK)),)
BLOCK_CONFIG := $(CURDIR)/flow/config_1_4.mk
BLOCK_HOOKS := $(sort $(wildcard flow/recovery/*.tcl flow/grade/*.tcl))
BLOCK_SUFFIX := -1.4
BLOCK_SOURCES := $(BASE14)
BLOCK_COPY := base_copy_1_4
ECO_TCL := flow/eco_1_4.tcl flow/eco_1_4_reroute.txt flow/eco_route.tcl flow/eco_check.tcl flow/open_nets.py
else
$(error BLOCK is 1.1.1, 1.2, 1.3, 1.4, 1.4.1 or 1.5, not $(BLOCK))
endif
GRADE := $(filter 1.4 1.4.1 1.5,$(BLOCK))

# Trial builds of other transform sizes take their own WORK and N_MULT. The released lane is
# synthesized with the RTL's default, 32, and gets no parameter on the command line.
WORK ?= $(CURDIR)/build/flow$(BLOCK_SUFFIX)
N_MULT ?= 32
TRIAL := $(if $(filter-out 32,$(N_MULT)),flow/trial_outline.py)
OUTLINE_SCRIPT := $(if $(TRIAL),$(TRIAL),flow/floorplan.py)
RESULTS := $(WORK)/results/asap7/rqt_lane/base
STAMPS := $(WORK)/stamps

# Synthesis and the floorplan of releases 1.1.1 and 1.2 read flow/config.mk alone. Their own
# configuration includes it and sets variables of the later stages only, which those stages'
# input hashes add. The grade's configuration sets its constraints, which synthesis reads too.
CONFIG := $(if $(BLOCK_CONFIG),$(BLOCK_CONFIG),$(CURDIR)/flow/config.mk)
RELEASED_CONFIG := $(CURDIR)/flow/config.mk
PNR_CONFIGS := $(sort $(RELEASED_CONFIG) $(BLOCK_CONFIG) $(CONFIG))
FUNC_SDC := $(if $(GRADE),constraints/rqt_lane_1143.func.sdc,constraints/rqt_lane.func.sdc)

# Constraints as every block up to release 1.5 was implemented with them
# The SRAM macros' setup and hold checks are derated since eco/sram_check_derate.patch, which came
# after release 1.5's layout. The implementation stages of releases 1.1.1 to 1.5 therefore read the
# constraints with that patch taken back, from build/constraints-built; sign-off, the own checks,
# the hand-off and release 1.5's timing stage read the repository's.
SDC_PATCH := eco/sram_check_derate.patch
BUILT_SDC_DIR := build/constraints-built
BUILT_SDCS := $(addprefix $(BUILT_SDC_DIR)/,$(wildcard constraints/*.sdc))
BUILD_FUNC_SDC := $(BUILT_SDC_DIR)/$(FUNC_SDC)
$(BUILT_SDCS) &: $(wildcard constraints/*.sdc) $(SDC_PATCH)
	rm -rf $(BUILT_SDC_DIR).new && mkdir -p $(BUILT_SDC_DIR).new/constraints
	cp constraints/*.sdc $(BUILT_SDC_DIR).new/constraints/
	patch --quiet --reverse --batch -p1 -d $(BUILT_SDC_DIR).new < $(SDC_PATCH)
	rm -rf $(BUILT_SDC_DIR) && mv $(BUILT_SDC_DIR).new $(BUILT_SDC_DIR)
SYNTH_CONFIGS := $(RELEASED_CONFIG) $(if $(GRADE),$(BLOCK_CONFIG))

# RTL of the block, read when a recipe needs it, since release 1.2's copy is made by a recipe
DESIGN_JSON := $(if $(BLOCK_SOURCES),$(BLOCK_SOURCES)/design.json,design.json)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json, os; os.path.exists("$(DESIGN_JSON)") and print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin,
# and the RVT cells are read only for the port drivers.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R
# Synthesis maps to LVT only, and timing repair swaps in SLVT where a path needs it. Scan
# flip-flops and clock gates are barred from mapping only, so that repair can size them.
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) SDC_FILE=$(CURDIR)/$(BUILD_FUNC_SDC)
ORFS_PNR = $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)'
ORFS_SYNTH = $(ORFS) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' 'RTL_FILES=$(RTL_FILES)' $(if $(filter-out 32,$(N_MULT)),'VERILOG_TOP_PARAMS=N_MULT $(N_MULT)')
OPENROAD_PY = $(OPENROAD) -python -no_splash -no_init -exit -threads $(NUM_CORES)

.PHONY: all model synth floorplan place detailed_place cts grt route final eco check_floorplan early bench ci clean_flow FORCE
all: place

# Stage inputs by content
# A stage reruns when the hash of its inputs changes. Each .hash file is rewritten only when its
# content differs, so make sees a new date exactly then.
define inputs_hash
	@mkdir -p $(STAMPS)
	@( sha256sum $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_RELEASED = $(SYNTH_CONFIGS) flow/stage.tcl $(BUILD_FUNC_SDC)
FLOW_COMMON = $(PNR_CONFIGS) flow/stage.tcl $(BUILD_FUNC_SDC) $(BLOCK_HOOKS)
$(addprefix $(STAMPS)/,synth.hash floorplan.hash place.hash detailed_place.hash cts.hash grt.hash route.hash final.hash eco.hash): $(BUILD_FUNC_SDC)

# Release 1.4.1's patches: what changed from release 1.4's commit in the RTL, its description and
# the two documents that specify it, and in the tests
RELEASE_1_4_1_COMMIT := f298eac
RTL_PATHS := rtl design.json design_1143.json doc/spec.rst doc/interface.rst
TEST_PATHS := tb scripts/xcheck.sh
release_patches:
	git diff --no-color $(RELEASE_1_4_1_COMMIT) -- $(RTL_PATHS) > eco/1_5.rtl.patch
	git diff --no-color $(RELEASE_1_4_1_COMMIT) -- $(TEST_PATHS) > eco/1_5.tests.patch
.PHONY: release_patches

# Release 1.2's sources, and release 1.3's, which release 1.4 shares, as copies with the later
# releases' patches taken back
base_copy:
	$(PYTHON) scripts/eco_copy.py --reverse --out $(BASE12) $(ECO13_PATCHES) $(ECO141_PATCHES) $(ECO15_PATCHES)
base_copy_1_4:
	$(PYTHON) scripts/eco_copy.py --reverse --out $(BASE14) $(ECO141_PATCHES) $(ECO15_PATCHES)
base_copy_1_4_1:
	$(PYTHON) scripts/eco_copy.py --reverse --out $(BASE141) $(ECO15_PATCHES)
.PHONY: base_copy base_copy_1_4 base_copy_1_4_1

# Release 1.2's stamps were taken with its copy's paths. The grade's were taken with the
# repository's, so the copy's folder is left out of its sources' paths.
SOURCE_PREFIX := $(if $(filter $(BASE14) $(BASE141),$(BLOCK_SOURCES)),$(BLOCK_SOURCES)/src/)
$(STAMPS)/synth.hash: $(if $(BLOCK_SOURCES),$(BLOCK_COPY)) FORCE
	@[ -n "$(RTL_FILES)" ] || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(STAMPS)
	@( sha256sum $(RTL_FILES) $(FLOW_RELEASED) flow/scan_free.tcl | sed 's|  $(SOURCE_PREFIX)|  |'; \
	   echo '$(SYNTH_DONT_USE) $(filter-out 32,$(N_MULT))' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.hash: $(RESULTS)/1_synth.odb FORCE
	$(call inputs_hash,$< $(FLOW_RELEASED) flow/floorplan.py flow/scan_swap.tcl flow/pdn.tcl $(TRIAL),$(DONT_USE))

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON) flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/clock_gates.tcl,$(DONT_USE))

$(STAMPS)/detailed_place.hash: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON),$(DONT_USE))

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON) flow/clock_trunk.tcl flow/cts_post.tcl,$(DONT_USE))

$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON) flow/grt_layers.tcl,$(DONT_USE) $(GRT_SLEW_MARGIN))

$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON),$(DONT_USE) $(ROUTE_CORES))

$(STAMPS)/final.hash: $(RESULTS)/5_route.odb FORCE
	$(call inputs_hash,$< $(FLOW_COMMON),$(DONT_USE))

$(STAMPS)/eco.hash: $(RESULTS)/6_final.gds FORCE
	$(call inputs_hash,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FLOW_COMMON) $(ECO_TCL),$(DONT_USE) $(ECO_CORES))

# Synthesis
# Yosys writes each cell's source file into the netlist, so the paths of release 1.2's copy are
# written back as the repository's, where the released netlist found them.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys
	$(if $(BLOCK_SOURCES),$(PYTHON) scripts/src_paths.py $(RESULTS)/1_2_yosys.v $(BLOCK_SOURCES)/src --flow-home $(FLOW_HOME))
	$(ORFS_SYNTH) do-1_synth

# Floorplan
# The released lane keeps the outline frozen at RTL freeze. A trial size gets one scaled from its
# own synthesis by the same rule. The scan swap runs at the end of the floorplan step, and the
# macros, pins and supply grid follow.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD_PY) $(OUTLINE_SCRIPT) $(if $(TRIAL),,outline )$(RESULTS)/1_synth.odb $(WORK)/outline.txt
	$(ORFS_PNR) "DIE_AREA=$$(sed -n 1p $(WORK)/outline.txt)" "CORE_AREA=$$(sed -n 2p $(WORK)/outline.txt)" do-2_1_floorplan
	$(OPENROAD_PY) flow/floorplan.py place $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS_PNR) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, which CI runs
# Pins are fixed by the floorplan, so the pin placement step is a copy. The chains are stitched
# at the end of global placement.
place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.hash
	$(ORFS_PNR) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS_PNR) do-3_3_place_gp

# Repair and legal placement
detailed_place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/detailed_place.hash
	$(ORFS_PNR) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with port budgets and timing repair against it
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS_PNR) do-cts

# Global route and its repairs, judged before detailed routing starts
# The last slew repair before routing reads global-route estimates, and the routed scan-chain hops
# came out up to 16% slower than the library's 320 ps limit allows (run signoff-2: 82 SI pins at
# 358 to 372 ps at SS). The repair here therefore aims 20% below the limit.
GRT_SLEW_MARGIN ?= 20
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS_PNR) SLEW_MARGIN=$(GRT_SLEW_MARGIN) do-5_1_grt

# Detailed route and filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS_PNR) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist and GDS
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS_PNR) do-finish do-gds

# Repair of the routed block
# Port buffers, slew, setup and hold are repaired on the routed database against its extraction,
# and only the nets that changed are routed again. The final views are then written afresh in
# the flow variant eco.
ECO_RESULTS := $(WORK)/results/asap7/rqt_lane/eco

# Open signal nets of a routed database, by their wiring's geometry. Arguments: the database and
# the stem of the report and of the list of open nets.
OPEN_NETS = $(OPENROAD) -python -no_splash -no_init -exit -threads 4 $(CURDIR)/flow/open_nets.py $(1) --report $(2).rpt --nets $(2).nets

# Routing of an ECO's changed nets, with every other net's wiring held, in up to three rounds.
# After each round the routed nets are checked against the held wiring, and each spot found is
# blocked in the next round. An open net after any round stops the stage. Arguments: the flow
# folder, the ECO's results folder, and optionally the routing script (flow/eco_route.tcl when
# left out) with the variables that it reads.
define eco_route_rounds
	rm -f $(2)/7_eco_blocks.txt $(2)/7_eco_check.count
	for round in 1 2 3; do \
	  RQT_ECO_START=$(ECO_START) RQT_ECO_RESULTS=$(2) $(3) $(ORFS_PNR) WORK_HOME=$(1) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/$(if $(4),$(4),eco_route.tcl) RUN_LOG_NAME_STEM=7_eco_route_$$round || exit 1; \
	  RQT_ECO_RESULTS=$(2) $(ORFS_PNR) WORK_HOME=$(1) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=7_eco_check_$$round || exit 1; \
	  $(call OPEN_NETS,$(2)/6_1_fill.odb,$(2)/7_eco_open_$$round) --fail || exit 1; \
	  markers=$$(cat $(2)/7_eco_check.count) || exit 1; \
	  echo "ECO routing round $$round: $$markers markers with a changed net"; \
	  [ "$$markers" = 0 ] && break; \
	  [ $$round = 3 ] && { echo "ECO routing: markers with a changed net remain after round 3, see $(2)/7_eco_check.rpt"; exit 1; }; \
	done
endef

eco: $(ECO_RESULTS)/6_final.gds
ifeq ($(BLOCK),1.4)
# The grade's changed nets are routed as release 1.3's were, and only when there are any
$(ECO_RESULTS)/6_final.gds: ECO_START := $(RESULTS)
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_RESULTS)
	$(call OPEN_NETS,$(RESULTS)/6_final.odb,$(ECO_RESULTS)/7_route_open)
	RQT_ECO_START=$(RESULTS) RQT_ECO_RESULTS=$(ECO_RESULTS) $(ORFS_PNR) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_1_4.tcl RUN_LOG_NAME_STEM=7_eco
	if [ -s $(ECO_RESULTS)/7_eco_route.nets ]; then \
	  $(MAKE) --no-print-directory BLOCK=1.4 WORK=$(WORK) eco_route_1_4 || exit 1; \
	fi
	$(ORFS_PNR) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds
eco_route_1_4: ECO_START := $(RESULTS)
eco_route_1_4:
	$(call eco_route_rounds,$(WORK),$(ECO_RESULTS))
.PHONY: eco_route_1_4
else
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.hash
	RQT_ECO_RESULTS=$(ECO_RESULTS) $(ORFS_PNR) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/$(ECO_TCL) RUN_LOG_NAME_STEM=7_eco
	$(ORFS_PNR) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds
endif

# Release 1.3: the SRAM reset gate, as an ECO on release 1.2's routed block
# The repository's RTL and tests are release 1.3's, which are release 1.2's with the patches in
# eco/ applied in order. The RTL is synthesized in build/eco-1.3/synth, so that sign-off can prove
# the ECO's netlist equal to it, and flow/eco_1_3.tcl edits release 1.2's final database into
# build/eco-1.3/flow's eco variant.
ECO13 := build/eco-1.3
ECO13_WORK := $(CURDIR)/$(ECO13)/flow
ECO13_START := $(CURDIR)/build/flow-1.2/results/asap7/rqt_lane/eco
ECO13_RESULTS := $(ECO13_WORK)/results/asap7/rqt_lane/eco

eco_synth:
	$(MAKE) --no-print-directory BLOCK=1.2 BLOCK_SOURCES=$(BASE14) BLOCK_COPY=base_copy_1_4 WORK=$(CURDIR)/$(ECO13)/synth synth

$(ECO13_WORK)/stamps/eco.hash: $(BUILD_FUNC_SDC) FORCE
	$(MAKE) --no-print-directory BLOCK=1.2 eco
	@mkdir -p $(dir $@)
	$(call inputs_hash,$(ECO13_START)/6_final.odb $(ECO13_START)/6_final.spef $(FLOW_COMMON) flow/eco_1_3.tcl flow/eco_route.tcl flow/eco_check.tcl flow/open_nets.py,$(DONT_USE) $(ECO_CORES))

eco_1_3: $(ECO13_RESULTS)/6_final.gds
$(ECO13_RESULTS)/6_final.gds: ECO_START := $(ECO13_START)
$(ECO13_RESULTS)/6_final.gds: $(ECO13_WORK)/stamps/eco.hash
	RQT_ECO_START=$(ECO13_START) RQT_ECO_RESULTS=$(ECO13_RESULTS) $(ORFS_PNR) WORK_HOME=$(ECO13_WORK) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_1_3.tcl RUN_LOG_NAME_STEM=7_eco
	$(call eco_route_rounds,$(ECO13_WORK),$(ECO13_RESULTS))
	$(ORFS_PNR) WORK_HOME=$(ECO13_WORK) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds
.PHONY: eco_synth eco_1_3

# Release 1.4.1: spare cells, revision cells and the ID read path, as an ECO on release 1.4's
# routed block
# The repository's RTL is synthesized in build/eco-1.4.1/synth with the grade's settings, so that
# sign-off can prove the ECO's netlist equal to it, and flow/eco_1_4_1.tcl places the new cells in
# the fill of release 1.4's final database, in build/eco-1.4.1/flow's eco variant.
ECO141 := build/eco-1.4.1
ECO141_WORK := $(CURDIR)/$(ECO141)/flow
ECO141_START := $(CURDIR)/build/flow-1.4/results/asap7/rqt_lane/eco
ECO141_RESULTS := $(ECO141_WORK)/results/asap7/rqt_lane/eco

eco_synth_1_4_1:
	$(MAKE) --no-print-directory BLOCK=1.4 BLOCK_SOURCES=$(BASE141) BLOCK_COPY=base_copy_1_4_1 WORK=$(CURDIR)/$(ECO141)/synth synth

$(ECO141_WORK)/stamps/eco.hash: $(BUILD_FUNC_SDC) FORCE
	$(MAKE) --no-print-directory BLOCK=1.4 eco
	@mkdir -p $(dir $@)
	$(call inputs_hash,$(ECO141_START)/6_final.odb $(FLOW_COMMON) flow/eco_1_4_1.tcl flow/eco_route.tcl flow/eco_check.tcl flow/open_nets.py flow/eco_keep.tcl,$(DONT_USE) $(ECO_CORES))

eco_1_4_1: $(ECO141_RESULTS)/6_final.gds
$(ECO141_RESULTS)/6_final.gds: ECO_START := $(ECO141_START)
$(ECO141_RESULTS)/6_final.gds: $(ECO141_WORK)/stamps/eco.hash
	RQT_ECO_START=$(ECO141_START) RQT_ECO_RESULTS=$(ECO141_RESULTS) $(ORFS_PNR) WORK_HOME=$(ECO141_WORK) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_1_4_1.tcl RUN_LOG_NAME_STEM=7_eco
	$(call eco_route_rounds,$(ECO141_WORK),$(ECO141_RESULTS))
	RQT_ECO_RESULTS=$(ECO141_RESULTS) $(ORFS_PNR) WORK_HOME=$(ECO141_WORK) run RUN_SCRIPT=$(CURDIR)/flow/eco_keep.tcl RUN_LOG_NAME_STEM=7_eco_keep
	$(ORFS_PNR) WORK_HOME=$(ECO141_WORK) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds
.PHONY: eco_synth_1_4_1 eco_1_4_1

# Release 1.5: the store reset and revision 0x02, as a metal-only ECO on release 1.4.1's block
# flow/eco_1_5.tcl rewires spare cells and the revision cells of release 1.4.1's final database in
# build/eco-1.5/flow's eco variant, and only the changed nets are routed again.
ECO15 := build/eco-1.5
ECO15_WORK := $(CURDIR)/$(ECO15)/flow
ECO15_START := $(ECO141_RESULTS)
ECO15_RESULTS := $(ECO15_WORK)/results/asap7/rqt_lane/eco
# The highest metal that the ECO's routing may use. M6 changes in any case, since ID bit 0's old
# wiring reaches it, so M7 and V6 keep every shape.
ECO15_TOP_LAYER := M6

$(ECO15_WORK)/stamps/eco.hash: $(BUILD_FUNC_SDC) FORCE
	$(MAKE) --no-print-directory BLOCK=1.4.1 eco_1_4_1
	@mkdir -p $(dir $@)
	$(call inputs_hash,$(ECO15_START)/6_final.odb $(FLOW_COMMON) flow/eco_1_5.tcl flow/eco_route.tcl flow/eco_route_top.tcl flow/eco_check.tcl flow/open_nets.py flow/eco_keep.tcl,$(DONT_USE) $(ECO_CORES) $(ECO15_TOP_LAYER))

eco_1_5: $(ECO15_RESULTS)/6_final.gds
$(ECO15_RESULTS)/6_final.gds: ECO_START := $(ECO15_START)
$(ECO15_RESULTS)/6_final.gds: $(ECO15_WORK)/stamps/eco.hash
	RQT_ECO_START=$(ECO15_START) RQT_ECO_RESULTS=$(ECO15_RESULTS) RQT_ECO_TOP_LAYER=$(ECO15_TOP_LAYER) $(ORFS_PNR) WORK_HOME=$(ECO15_WORK) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_1_5.tcl RUN_LOG_NAME_STEM=7_eco
	$(call eco_route_rounds,$(ECO15_WORK),$(ECO15_RESULTS),RQT_ECO_TOP_LAYER=$(ECO15_TOP_LAYER),eco_route_top.tcl)
	RQT_ECO_RESULTS=$(ECO15_RESULTS) $(ORFS_PNR) WORK_HOME=$(ECO15_WORK) run RUN_SCRIPT=$(CURDIR)/flow/eco_keep.tcl RUN_LOG_NAME_STEM=7_eco_keep
	$(ORFS_PNR) WORK_HOME=$(ECO15_WORK) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds

# Timing of the rewired paths in the flow's timer: setup at SS, hold at FF, rst_last's slews
eco_1_5_timing: $(ECO15_RESULTS)/6_final.gds
	RQT_ECO_RESULTS=$(ECO15_RESULTS) $(ORFS_PNR) WORK_HOME=$(ECO15_WORK) run RUN_SCRIPT=$(CURDIR)/flow/eco_1_5_timing.tcl RUN_LOG_NAME_STEM=7_eco_timing
.PHONY: eco_1_5 eco_1_5_timing

# Release 1.5's RTL, the repository's, synthesized with the grade's settings for sign-off's proof
eco_synth_1_5:
	$(MAKE) --no-print-directory BLOCK=1.4 BLOCK_SOURCES= BLOCK_COPY= WORK=$(CURDIR)/$(ECO15)/synth synth
.PHONY: eco_synth_1_5

# The ECO's RTL against release 1.2's, proved equal with the core reset held released. Without the
# hold the proof must fail at the nine SRAM clock-gate enables and nowhere else.
equiv_eco: base_copy base_copy_1_4
	$(PYTHON) scripts/equiv_eco.py --out build/equiv-1.3
	@mkdir -p build/equiv-1.3
	$(PYTHON) scripts/equiv_eco.py --out build/equiv-1.3 --no-hold > build/equiv-1.3/no-hold.out; \
	  tail -n 1 build/equiv-1.3/no-hold.out; \
	  tail -n 1 build/equiv-1.3/no-hold.out | grep -q "^EQUIV FAIL: 9 of [0-9]* points unproven, the SRAM clock-gate enables$$"
.PHONY: equiv_eco

# Release 1.4.1's RTL against release 1.4's, which must be equal. --fault reads another version
# in ID, which must fail at the read data's bit 1.
equiv_1_4_1: base_copy_1_4 base_copy_1_4_1
	$(PYTHON) scripts/equiv_revision.py --new $(BASE141)/design.json --out build/equiv-1.4.1
	@mkdir -p build/equiv-1.4.1
	$(PYTHON) scripts/equiv_revision.py --new $(BASE141)/design.json --out build/equiv-1.4.1 --fault > build/equiv-1.4.1/fault.out; \
	  tail -n 1 build/equiv-1.4.1/fault.out; \
	  grep -q "^  unproven: u_seq.u_regs.read_value\[1\]$$" build/equiv-1.4.1/fault.out && \
	  tail -n 1 build/equiv-1.4.1/fault.out | grep -q "^EQUIV FAIL: 1 of [0-9]* points unproven$$"
.PHONY: equiv_1_4_1

# Release 1.5's RTL against release 1.4.1's, with the core reset held released and the version
# bits aside. Without the hold the proof must fail at the five store clock-gate enables alone.
equiv_1_5: base_copy_1_4_1
	$(PYTHON) scripts/equiv_revision.py --store-reset --out build/equiv-1.5
	@mkdir -p build/equiv-1.5
	$(PYTHON) scripts/equiv_revision.py --store-reset --no-hold --out build/equiv-1.5 > build/equiv-1.5/no-hold.out; \
	  tail -n 1 build/equiv-1.5/no-hold.out; \
	  tail -n 1 build/equiv-1.5/no-hold.out | grep -q "^EQUIV FAIL: 5 of [0-9]* points unproven, the store clock-gate enables$$"
.PHONY: equiv_1_5

# Checks on the placed design
check_floorplan: place
	$(OPENROAD_PY) scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(CONFIG)

early: place
	$(SIGNOFF) run $(EARLY_CONFIG) -j $(NUM_CORES) $(EARLY_VARS) --out $(SIGNOFF_OUT)/rqt_lane.early --early $(RESULTS)/3_3_place_gp.odb

model:
	$(PYTHON) -m pytest -q model flow/handoff

# The default block's design and testbench, which the repository holds, with mutants and coverage,
# and release 1.4's from its copy
bench: base_copy_1_4
	$(SIGNOFF) run signoff/rqt_lane_1_5.toml -j $(NUM_CORES) --out build/signoff/rqt_lane_1_5.function --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/rqt_lane_1143.toml -j $(NUM_CORES) --out build/signoff/rqt_lane_1143.function --only lock,design,bench

# The testbench at the other transform sizes, 24, 40 and 48, on six threads
bench_sizes:
	sh tb/sizes.sh --out build/sizes
.PHONY: bench_sizes

ci: model bench bench_sizes check_xstate check_floorplan early clock_constants_early equiv_eco equiv_1_4_1 equiv_1_5

# The macro check derate of each constraint file, measured by scripts/macro_checks.py on a small
# design whose checks are known (50 ps without the derate, 55 ps with it)
macro_checks_probe:
	@mkdir -p build/macro_checks_probe
	for sdc in constraints/*.sdc; do \
	  name=$$(basename $$sdc .sdc); \
	  $(PYTHON) scripts/macro_checks_probe.py --sdc $$sdc --out build/macro_checks_probe/$$name > build/macro_checks_probe/$$name.out 2>&1; \
	  status=$$?; echo "$$name: $$(tail -n 1 build/macro_checks_probe/$$name.out)"; [ $$status = 0 ] || exit 1; \
	done
.PHONY: macro_checks_probe

# The bound checkers, each shown to fail on one injected fault
check_checkers:
	sh tb/checker_faults.sh --out build/checker_faults
.PHONY: check_checkers

# Formal equivalence of release 1.2's RTL with release 1.0's at the default N_MULT. --fault shows it
# failing.
equiv_release: base_copy
	$(PYTHON) scripts/equiv_release.py --design $(BASE12)/design.json --out build/equiv
.PHONY: equiv_release

# Sign-off, outside CI
# One whole run of the sign-off command, the quarter and idle power workloads, and the project's
# own checks. Run it as make -k signoff, so that every check runs past a failing one. RECORD=--record
# renews runs/signoff.csv.
RECORD ?=

# The routed block that sign-off and the own checks read. For releases 1.2 and 1.1.1 that is eco,
# after the ECO stage, or base.
VARIANT ?= eco
SIGNOFF_VARS := -D variant=$(VARIANT) -D work=$(patsubst $(CURDIR)/%,%,$(WORK))
ifeq ($(BLOCK),1.3)
SIGNOFF_CONFIG := signoff/rqt_lane_1_3.toml
SIGNOFF_OUT := build/signoff-1.3
CHECK_OUT := build/checks-1.3
FINAL := $(ECO13_RESULTS)
FINAL_TARGET := eco_1_3 eco_synth
RUN_VARS :=
TEST_COPY := base_copy_1_4
TESTS := $(BASE14)/src
else ifeq ($(BLOCK),1.5)
SIGNOFF_CONFIG := signoff/rqt_lane_1_5.toml
SIGNOFF_OUT := build/signoff-1.5
CHECK_OUT := build/checks-1.5
FINAL := $(ECO15_RESULTS)
FINAL_TARGET := eco_1_5 eco_synth_1_5
RUN_VARS :=
TEST_COPY :=
TESTS := .
else ifeq ($(BLOCK),1.4.1)
SIGNOFF_CONFIG := signoff/rqt_lane_1_4_1.toml
SIGNOFF_OUT := build/signoff-1.4.1
CHECK_OUT := build/checks-1.4.1
FINAL := $(ECO141_RESULTS)
FINAL_TARGET := eco_1_4_1 eco_synth_1_4_1
RUN_VARS :=
TEST_COPY := base_copy_1_4_1
TESTS := $(BASE141)/src
else ifeq ($(BLOCK),1.4)
SIGNOFF_CONFIG := signoff/rqt_lane_1143.toml
SIGNOFF_OUT := build/signoff-1.4
CHECK_OUT := build/checks-1.4
FINAL := $(WORK)/results/asap7/rqt_lane/$(VARIANT)
FINAL_TARGET := $(if $(filter base,$(VARIANT)),final,eco)
RUN_VARS := -D variant=$(VARIANT)
TEST_COPY := base_copy_1_4
TESTS := $(BASE14)/src
else
SIGNOFF_CONFIG := signoff/rqt_lane.toml
SIGNOFF_OUT := build/signoff$(BLOCK_SUFFIX)
CHECK_OUT := build$(if $(BLOCK_SUFFIX),/checks$(BLOCK_SUFFIX))
FINAL := $(WORK)/results/asap7/rqt_lane/$(VARIANT)
FINAL_TARGET := base_copy $(if $(filter base,$(VARIANT)),final,eco)
RUN_VARS := $(SIGNOFF_VARS)
TEST_COPY := base_copy
TESTS := $(BASE12)/src
endif
# The early check of releases 1.1.1 to 1.3 reads release 1.2's placement, and that of releases
# 1.4 and 1.4.1 the grade's, with release 1.4's configuration
EARLY_CONFIG := $(if $(GRADE),signoff/rqt_lane_1143.toml,signoff/rqt_lane.toml)
EARLY_VARS := $(if $(GRADE),-D variant=$(VARIANT),$(SIGNOFF_VARS))

signoff: signoff_run power_quarter power_idle own_checks

signoff_run: $(FINAL_TARGET)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(RUN_VARS) $(RECORD) --out $(SIGNOFF_OUT)/rqt_lane

# The grade's block under the 1.0 GHz limits and constraints, with its own name and record rows
SIGNOFF_1000 := $(if $(filter 1.4,$(BLOCK)),rqt_lane_1143_1000,$(if $(filter 1.5,$(BLOCK)),rqt_lane_1_5_1000,rqt_lane_1_4_1_1000))
signoff_1000: $(FINAL_TARGET)
	$(if $(GRADE),,@echo "signoff_1000 is the grade's, BLOCK=1.4, 1.4.1 or 1.5"; exit 1)
	$(SIGNOFF) run signoff/$(SIGNOFF_1000).toml -j $(NUM_CORES) $(RUN_VARS) $(RECORD) --out $(SIGNOFF_OUT)/$(SIGNOFF_1000)
.PHONY: signoff_1000

power_quarter power_idle: power_%: $(FINAL_TARGET)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only power $(RUN_VARS) -D workload=test=$* --out $(SIGNOFF_OUT)/rqt_lane.power_$*

# The project's own checks
OWN_CHECKS = $(if $(GRADE),,check_synth) check_outline check_vt check_layers check_clock_tree check_power_ratio \
  check_scan check_xstate $(if $(filter 1.3 $(GRADE),$(BLOCK)),check_xstate_netlist check_probes_netlist) \
  $(if $(filter 1.4.1 1.5,$(BLOCK)),check_spares) $(if $(filter 1.5,$(BLOCK)),check_metal_only macro_checks_probe check_clock_constants)
own_checks: $(OWN_CHECKS)
.PHONY: signoff signoff_run power_quarter power_idle own_checks $(OWN_CHECKS) check_xstate_netlist check_probes_netlist

# Releases 1.1.1 and 1.2 start from the same synthesized netlist, that of run synth-32
SYNTH_32_SHA256 = 2b382d81d25398de6dbdc8756a785d85d5c0456b5ea8ed82e550d05fac751557
check_synth: synth
	@echo "$(SYNTH_32_SHA256)  $(RESULTS)/1_2_yosys.v" | sha256sum --check --strict

check_outline: floorplan
	$(OPENROAD_PY) scripts/check_outline.py $(RESULTS)/2_floorplan.odb

check_vt: $(FINAL_TARGET)
	$(OPENROAD_PY) scripts/check_vt.py $(FINAL)/6_final.odb

check_layers: $(FINAL_TARGET)
	$(OPENROAD_PY) scripts/check_layers.py $(FINAL)/6_final.odb

# The slow corner's parasitics come from the whole sign-off run
check_clock_tree: $(FINAL_TARGET)
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD_PY) scripts/check_clock_tree.py $(FINAL)/6_final.odb --spef $(SIGNOFF_OUT)/rqt_lane/parasitics/SS.spef \
	  --sdc $(FUNC_SDC)

# Release 1.5 is metal-only: against release 1.4.1's final database no cell is added, removed,
# resized or moved, only the ECO's nets change their wiring, and the changed masks are listed.
check_metal_only: $(FINAL_TARGET)
	$(OPENROAD) -python -no_splash -no_init -exit scripts/check_metal_only.py $(ECO15_START)/6_final.odb $(FINAL)/6_final.odb --top-layer $(ECO15_TOP_LAYER)

# The same check on release 1.4.1's ECO, which put cells into release 1.4's fill, must fail there, and
# on release 1.5's with M5 as the top layer, since ID bit 0's old wiring on M6 is removed
check_metal_only_fault:
	$(OPENROAD) -python -no_splash -no_init -exit scripts/check_metal_only.py $(ECO141_START)/6_final.odb $(ECO141_RESULTS)/6_final.odb \
	  > build/check_metal_only_fault.out; status=$$?; grep "^FAIL cells_added" build/check_metal_only_fault.out; \
	  test $$status -ne 0 && grep -q "^FAIL cells_added: [1-9]" build/check_metal_only_fault.out
	$(OPENROAD) -python -no_splash -no_init -exit scripts/check_metal_only.py $(ECO15_START)/6_final.odb $(ECO15_RESULTS)/6_final.odb \
	  --top-layer M5 > build/check_metal_only_fault_top.out; status=$$?; grep "^FAIL masks_top_layer" build/check_metal_only_fault_top.out; \
	  test $$status -ne 0 && grep -q "^FAIL masks_top_layer: [1-9]" build/check_metal_only_fault_top.out
.PHONY: check_metal_only check_metal_only_fault

# Setup and hold at every SRAM input pin, in both modes and under both limits of the grade, at SS,
# TT and FF on sign-off's parasitics: with the constraints as the block was built (no check derate
# on the macros) and with the repository's, against sign-off's own tables of the latter. It reports
# figures and judges nothing; sign-off's slack check does that. --free-gates moves the shift
# enable's case value from the port to the scan flip-flops and takes the always-on gates' enable
# value off: with the kit's cell views the timer passes no rising edge through a clock gate whose
# enable or test enable is held at 1, as each mode holds them at the always-on gates, behind which
# sit, among others, the registers that drive four macros' chip and write enables; the comparison
# with sign-off's tables shows whether any slack moved by it.
MACRO_CHECKS = $(PYTHON) scripts/macro_checks.py $(FINAL)/6_final.odb --parasitics $(SIGNOFF_OUT)/rqt_lane/parasitics --free-gates
macro_checks: $(BUILT_SDCS)
	$(if $(GRADE),,@echo "macro_checks is the grade's, BLOCK=1.4, 1.4.1 or 1.5"; exit 1)
	@mkdir -p $(CHECK_OUT)/macro_checks
	$(MACRO_CHECKS) --sdc built=$(BUILT_SDC_DIR)/$(FUNC_SDC) --sdc derated=$(FUNC_SDC) \
	  --signoff derated=$(SIGNOFF_OUT)/rqt_lane:func --out $(CHECK_OUT)/macro_checks/func > $(CHECK_OUT)/macro_checks/func.txt; status=$$?; cat $(CHECK_OUT)/macro_checks/func.txt; exit $$status
	$(MACRO_CHECKS) --sdc built=$(BUILT_SDC_DIR)/constraints/rqt_lane.func.sdc --sdc derated=constraints/rqt_lane.func.sdc \
	  --signoff derated=$(SIGNOFF_OUT)/$(SIGNOFF_1000):func --out $(CHECK_OUT)/macro_checks/func_1000 > $(CHECK_OUT)/macro_checks/func_1000.txt; status=$$?; cat $(CHECK_OUT)/macro_checks/func_1000.txt; exit $$status
	$(MACRO_CHECKS) --sdc built=$(BUILT_SDC_DIR)/constraints/rqt_lane.shift.sdc --sdc derated=constraints/rqt_lane.shift.sdc \
	  --signoff derated=$(SIGNOFF_OUT)/rqt_lane:shift --out $(CHECK_OUT)/macro_checks/shift > $(CHECK_OUT)/macro_checks/shift.txt; status=$$?; cat $(CHECK_OUT)/macro_checks/shift.txt; exit $$status
.PHONY: macro_checks

# Clock pins that a mode's constraints hold constant (scripts/clock_constants.py): the timer gives
# the registers behind such a pin no check in that mode, and check_setup does not report it. The
# check is then seen failing on the shift constraints without the always-on gates' enable value.
CLOCK_CONSTANTS_SDCS = --sdc func=constraints/rqt_lane.func.sdc --sdc func=constraints/rqt_lane_1143.func.sdc \
  --sdc shift=constraints/rqt_lane.shift.sdc
define clock_constants
	@mkdir -p $(2)/fault
	$(PYTHON) scripts/clock_constants.py --odb $(1) $(CLOCK_CONSTANTS_SDCS) --out $(2)
	grep -v 'icg_always' constraints/rqt_lane.shift.sdc > $(2)/fault/rqt_lane.shift.sdc
	$(PYTHON) scripts/clock_constants.py --odb $(1) --sdc shift=$(2)/fault/rqt_lane.shift.sdc --out $(2)/fault > $(2)/fault.txt; \
	  status=$$?; cat $(2)/fault.txt; [ $$status = 1 ] && grep -q '^FAIL' $(2)/fault.txt || \
	  { echo "clock_constants: the shift constraints without the gates' enable value ended with $$status, not 1"; exit 1; }
endef
check_clock_constants: $(FINAL_TARGET)
	$(call clock_constants,$(FINAL)/6_final.odb,$(CHECK_OUT)/clock_constants)
clock_constants_early: place
	$(call clock_constants,$(RESULTS)/3_3_place_gp.odb,$(SIGNOFF_OUT)/clock_constants.early)
.PHONY: check_clock_constants clock_constants_early

# Timing endpoints of the netlist that the whole sign-off runs' tables leave out, by mode and cause
# (scripts/endpoint_cover.py). It reads the tables as data and judges no slack.
ENDPOINT_COVER_VIEWS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram_256x64.lib fakeram7_128x64.lib)
endpoint_cover:
	$(if $(GRADE),,@echo "endpoint_cover is the grade's, BLOCK=1.4, 1.4.1 or 1.5"; exit 1)
	$(PYTHON) scripts/endpoint_cover.py $(FINAL)/6_final.odb $(SIGNOFF_OUT)/rqt_lane --liberty $(ENDPOINT_COVER_VIEWS) \
	  --out $(CHECK_OUT)/endpoint_cover/rqt_lane
	$(PYTHON) scripts/endpoint_cover.py $(FINAL)/6_final.odb $(SIGNOFF_OUT)/$(SIGNOFF_1000) --liberty $(ENDPOINT_COVER_VIEWS) \
	  --out $(CHECK_OUT)/endpoint_cover/$(SIGNOFF_1000)
.PHONY: endpoint_cover

# Spare clusters: every standard cell within 30 um of one, each with its mix and ties
check_spares: $(FINAL_TARGET)
	$(OPENROAD) -python -no_splash -no_init -exit scripts/check_spares.py $(FINAL)/6_final.odb
.PHONY: check_spares

check_scan: $(FINAL_TARGET)
	$(PYTHON) scripts/scan_shift.py $(FINAL)/6_final.v --work $(CHECK_OUT)/scan_shift

check_xstate: $(TEST_COPY)
	sh $(TESTS)/scripts/xcheck.sh --out $(CHECK_OUT)/xcheck

# The four-state check on the final netlist, with the SRAM check of release 1.3
check_xstate_netlist: $(FINAL_TARGET) $(TEST_COPY)
	sh $(TESTS)/scripts/xcheck.sh --netlist $(FINAL)/6_final.v --out $(CHECK_OUT)/xcheck_netlist

# The second testbench on the final netlist at the block's own period, with the project's
# cell models in Verilator
CLK_PERIOD_NS := $(if $(GRADE),0.875,1)
check_probes_netlist: $(FINAL_TARGET) $(TEST_COPY)
	sh $(TESTS)/tb/probes.sh --netlist $(FINAL)/6_final.v --period $(CLK_PERIOD_NS) --out $(CHECK_OUT)/probes_netlist

# The grade's standard cells may spend at most 5% more energy a CU than release 1.3's 66.8 nJ
# (32.62 mW at 1.0 GHz, run signoff-10), which is 39.1 mW at 875 ps
GRADE_CELLS_MW := 39.1
check_power_ratio:
	$(PYTHON) scripts/check_power_ratio.py $(SIGNOFF_OUT)/rqt_lane/report.json $(SIGNOFF_OUT)/rqt_lane.power_quarter/report.json $(SIGNOFF_OUT)/rqt_lane.power_idle/report.json \
	  $(if $(GRADE),--full-limit-mw $(GRADE_CELLS_MW))

# Hand-off views
# Written from the flow variant that sign-off read (VARIANT) and from the sign-off runs of that
# same database, so run make signoff first. Nothing here runs the flow
# or sign-off, and a missing or stale input stops the target.
HANDOFF_JOBS ?= 8
HANDOFF_OUT := $(if $(filter 1.3 $(GRADE),$(BLOCK)),build/handoff-$(BLOCK),build/handoff$(BLOCK_SUFFIX))

handoff:
	$(PYTHON) flow/handoff/handoff.py --signoff $(SIGNOFF_OUT) --out $(HANDOFF_OUT) \
	  --final $(FINAL) --func-sdc $(FUNC_SDC) \
	  --platform $(FLOW_HOME)/platforms/asap7 --openroad $(OPENROAD) --jobs $(HANDOFF_JOBS)
.PHONY: handoff

# The check of model against block, shown failing: release 1.1's latest-only timing model taken as
# the early view at SS in functional mode. Run it after make handoff; it passes if the check fails.
model_check_fault:
	$(PYTHON) flow/handoff/handoff.py --signoff $(SIGNOFF_OUT) --out $(HANDOFF_OUT) \
	  --final $(FINAL) --func-sdc $(FUNC_SDC) --fault-latest-only $(CHECK_OUT)/model_check_fault \
	  --platform $(FLOW_HOME)/platforms/asap7 --openroad $(OPENROAD)
.PHONY: model_check_fault

clean_flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS) $(WORK)/outline.txt
