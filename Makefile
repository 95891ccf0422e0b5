# Esposende-HZM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := $(CURDIR)/build
RUNS := $(CURDIR)/runs
FLOW := $(CURDIR)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Threads of each level's stages
# Under make -j2 the partition's stages run beside the top's placement and clock tree, so the two levels share the
# 15 cores as 7 and 8. The top's detailed route waits for the partition's views and then has the machine alone.
# Each stage's result repeats only at the same thread count, so the counts are fixed here.
THREADS := 8
BANK_THREADS := 7
ROUTE_THREADS := 14
BANK_ROUTE_THREADS := 7
OPENROAD := openroad -threads $(THREADS) -no_splash -exit

BANK := $(BUILD)/hzm_bank
TOP := $(BUILD)/hzm_top
BANK_SDC ?= $(FLOW)/sdc/hzm_bank.sdc
TOP_SDC ?= $(FLOW)/sdc/hzm_top.sdc

RTL_PACKAGE := rtl/hzm_pkg.sv
RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_BANK := $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

# Write a stage's input hash only when its content changes
# A stage then reruns when what it reads changes, never because a file was merely touched. Each make writes its own
# temporary file, so two makes that share a stage never compare a half-written hash.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Run one OpenROAD stage and log its time
# $(5) sets the stage's thread count, if it differs from the level's.
define run_stage
	@echo "running $(1)$(4) for $(2)"
	@start=$$(date +%s); \
	$(3) openroad -threads $(if $(5),$(5),$(if $(filter hzm_bank,$(2)),$(BANK_THREADS),$(THREADS))) -no_splash -exit $(FLOW)/scripts/$(1).tcl > $(dir $@)$(1)$(4).log 2>&1 \
	  || { tail -20 $(dir $@)$(1)$(4).log; exit 1; }; \
	echo "$$(date '+%Y-%m-%d %H:%M') $(2) $(1)$(4): $$(( $$(date +%s) - start )) s" >> $(BUILD)/flow_runs.txt
endef

# Synthesis
ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(1)/orfs DESIGN_CONFIG=$(FLOW)/$(2)/config.mk SDC_FILE=$(3) CORNER=WC \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  do-yosys-canonicalize do-yosys

define synthesize
	@echo "synthesizing $(2)"
	@rm -rf $(1)/orfs
	@start=$$(date +%s); \
	$(call ORFS_SYNTH,$(1),$(2),$(3)) > $(1)/1_synth.log 2>&1 || { tail -20 $(1)/1_synth.log; exit 1; }; \
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $(1)/1_synth.v; \
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/1_synth_stat.txt; \
	echo "$$(date '+%Y-%m-%d %H:%M') $(2) 1_synth: $$(( $$(date +%s) - start )) s, $$(grep -E '^ +[0-9]+ +[0-9.Ee+]+ +cells' $(1)/1_synth_stat.txt | tail -1)" >> $(BUILD)/flow_runs.txt
	@tail -1 $(BUILD)/flow_runs.txt
endef

# Partition views
BANK_LEFS := $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
BANK_ENV = DESIGN_NAME=hzm_bank BUILD_DIR=$(BANK) FLOW_DIR=$(FLOW) SDC_FILE=$(BANK_SDC) LIB_CORNER=SS \
  MACRO_LEFS="$(BANK_LEFS)" MACRO_LIBS="$(BANK_LIBS)"

# Top views
# The top's stages up to its detailed route read the partition's early views, written from the partition's clock
# tree stage, so the top starts while the partition routes. Its ECO and final stages read the routed partition's
# views, and check/same_views.sh first holds the two layout views equal.
# The top's ECO judges no delay cell for speed (ECO_TUNE_MARGIN=-1000 leaves every cell under that much setup
# slack, so none), because that step times hold through each cell's pin, a filtered search that had not ended
# after 100 minutes on the top. The routed setup left by the hold mend is recovered by flow/scripts/eco_tune.tcl,
# which checks hold at the endpoints.
# The top's ECO routes every signal net again (ECO_FULL_ROUTE=1), with the thread count of its detailed route,
# since its changed nets did not fit round the held wires of the others; the clock tree keeps its wires.
BANK_EARLY := $(BANK)/early
TOP_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK)/hzm_bank.lef
TOP_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK)/hzm_bank_SS.lib
TOP_ENV = DESIGN_NAME=hzm_top BUILD_DIR=$(TOP) FLOW_DIR=$(FLOW) SDC_FILE=$(TOP_SDC) LIB_CORNER=SS \
  MACRO_LEFS="$(TOP_LEFS)" MACRO_LIBS="$(TOP_LIBS)" ECO_TUNE_MARGIN=-1000 ECO_HOLD_MARGIN=12 ECO_PORT_HOLD_MARGIN=8 \
  ECO_BOUNDARY_HOLD_MARGIN=12 ECO_PARTITIONS=hzm_bank \
  ECO_FULL_ROUTE=1
TOP_EARLY_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_EARLY)/hzm_bank.lef
TOP_EARLY_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BANK_EARLY)/hzm_bank_SS.lib
TOP_EARLY_ENV = DESIGN_NAME=hzm_top BUILD_DIR=$(TOP) FLOW_DIR=$(FLOW) SDC_FILE=$(TOP_SDC) LIB_CORNER=SS \
  MACRO_LEFS="$(TOP_EARLY_LEFS)" MACRO_LIBS="$(TOP_EARLY_LIBS)"
BANK_EARLY_VIEWS := $(BANK_EARLY)/hzm_bank.lef $(BANK_EARLY)/hzm_bank_SS.lib $(BANK_EARLY)/hzm_bank_TT.lib \
  $(BANK_EARLY)/hzm_bank_FF.lib
# The top region between the second and third partitions, with the channels and the two staging memories, drawn
# at a larger scale beside the top's picture
TOP_REGION := 290 0 526 91.26
BANK_VIEWS := $(BANK)/hzm_bank.lef $(BANK)/hzm_bank_SS.lib $(BANK)/hzm_bank_TT.lib $(BANK)/hzm_bank_FF.lib

COMMON := $(FLOW)/scripts/common.tcl
ROUTED := $(COMMON) $(FLOW)/scripts/routed.tcl

.PHONY: synth-bank floorplan-bank place-bank abstract-bank early-bank
synth-bank: $(BANK)/1_synth.v
floorplan-bank: $(BANK)/2_3_scan.odb
place-bank: $(BANK)/3_place_report.txt $(BANK)/3_place_check.txt
abstract-bank: $(BANK_VIEWS)
early-bank: $(BANK_EARLY_VIEWS)

.PHONY: synth-top floorplan-top place-top groute-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_3_scan.odb
place-top: $(TOP)/3_place_report.txt $(TOP)/3_place_check.txt
groute-top: $(TOP)/5_1_channels.txt

# Partition synthesis
$(BANK)/1_synth.inputs: $(RTL_PACKAGE) $(RTL_LIB) $(RTL_BANK) $(FLOW)/hzm_bank/config.mk \
  $(FLOW)/synth/hzm_synth.tcl $(BANK_SDC) FORCE
	$(call hash_inputs,$(call ORFS_SYNTH,$(BANK),hzm_bank,$(BANK_SDC)))
$(BANK)/1_synth.v: $(BANK)/1_synth.inputs
	$(call synthesize,$(BANK),hzm_bank,$(BANK_SDC))

# Partition floorplan, grid and scan flops
$(BANK)/2_1_floorplan.inputs: $(BANK)/1_synth.v $(FLOW)/scripts/bank_floorplan.tcl $(COMMON) $(BANK_LEFS) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/2_1_floorplan.odb: $(BANK)/2_1_floorplan.inputs
	$(call run_stage,bank_floorplan,hzm_bank,$(BANK_ENV))

$(BANK)/2_2_pdn.inputs: $(BANK)/2_1_floorplan.odb $(FLOW)/scripts/bank_pdn.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/2_2_pdn.odb: $(BANK)/2_2_pdn.inputs
	$(call run_stage,bank_pdn,hzm_bank,$(BANK_ENV))

$(BANK)/2_3_scan.inputs: $(BANK)/2_2_pdn.odb $(FLOW)/scripts/scan_swap.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/2_3_scan.odb: $(BANK)/2_3_scan.inputs
	$(call run_stage,scan_swap,hzm_bank,$(BANK_ENV))

# Partition placement
$(BANK)/3_1_global_place.inputs: $(BANK)/2_3_scan.odb $(FLOW)/scripts/global_place.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_1_global_place.odb: $(BANK)/3_1_global_place.inputs
	$(call run_stage,global_place,hzm_bank,$(BANK_ENV))

$(BANK)/3_2_scan_chain.inputs: $(BANK)/3_1_global_place.odb $(FLOW)/scripts/scan_stitch.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_2_scan_chain.odb: $(BANK)/3_2_scan_chain.inputs
	$(call run_stage,scan_stitch,hzm_bank,$(BANK_ENV))

$(BANK)/3_3_resize.inputs: $(BANK)/3_2_scan_chain.odb $(FLOW)/scripts/resize.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_3_resize.odb: $(BANK)/3_3_resize.inputs
	$(call run_stage,resize,hzm_bank,$(BANK_ENV))

$(BANK)/3_place.inputs: $(BANK)/3_3_resize.odb $(FLOW)/scripts/detail_place.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_place.odb: $(BANK)/3_place.inputs
	$(call run_stage,detail_place,hzm_bank,$(BANK_ENV))

$(BANK)/3_place_report.inputs: $(BANK)/3_place.odb $(FLOW)/scripts/report_place.tcl \
  $(FLOW)/scripts/layout_image.py $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_place_report.txt: $(BANK)/3_place_report.inputs
	$(call run_stage,report_place,hzm_bank,$(BANK_ENV))
	$(call layout_image,$(BANK)/3_place.def,$(BANK_LEFS),$(RUNS)/hzm_bank_place.png)

# Partition placement gate
# The flow stops here on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
$(BANK)/3_place_check.inputs: $(BANK)/3_place.odb $(FLOW)/scripts/check_place.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV))
$(BANK)/3_place_check.txt: $(BANK)/3_place_check.inputs
	$(call run_stage,check_place,hzm_bank,$(BANK_ENV))
	@cp $(BANK)/check_place.log $@

# Partition abstract
# Each corner is written in a session of its own, so a view never carries another corner's latencies. The views
# come from the routed partition. BANK_ABSTRACT_STAGE=3_place writes them from the placed one instead, which lets
# CI and an early top run start before the partition is routed, and 4_cts gives an early top its clock latency.
BANK_ABSTRACT_STAGE ?= 6_final
BANK_ABSTRACT_INPUTS := $(BANK)/$(BANK_ABSTRACT_STAGE).odb $(if $(filter 6_final,$(BANK_ABSTRACT_STAGE)),$(BANK)/6_final.spef)
$(BANK)/abstract.inputs: $(BANK_ABSTRACT_INPUTS) $(FLOW)/scripts/abstract.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE))
$(BANK)/hzm_bank.lef $(BANK)/hzm_bank_SS.lib $(BANK)/hzm_bank_TT.lib $(BANK)/hzm_bank_FF.lib &: $(BANK)/abstract.inputs
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) LIB_CORNER=SS,_SS)
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) LIB_CORNER=TT,_TT)
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) LIB_CORNER=FF,_FF)

# Early partition views
# Written from the partition's clock tree stage, so that they carry its clock latency, one corner a session.
$(BANK_EARLY)/abstract.inputs: $(BANK)/4_cts.odb $(FLOW)/scripts/abstract.tcl $(COMMON) $(BANK_SDC) FORCE
	$(call hash_inputs,$(BANK_ENV) ABSTRACT_STAGE=4_cts VIEW_DIR=$(BANK_EARLY))
$(BANK_EARLY_VIEWS) &: $(BANK_EARLY)/abstract.inputs
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=4_cts VIEW_DIR=$(BANK_EARLY) LIB_CORNER=SS,_SS)
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=4_cts VIEW_DIR=$(BANK_EARLY) LIB_CORNER=TT,_TT)
	$(call run_stage,abstract,hzm_bank,$(BANK_ENV) ABSTRACT_STAGE=4_cts VIEW_DIR=$(BANK_EARLY) LIB_CORNER=FF,_FF)

# The routed partition's layout view must equal the early one that the top was placed and routed against
$(TOP)/same_views.txt: $(BANK_EARLY)/hzm_bank.lef $(BANK)/hzm_bank.lef check/same_views.sh
	@mkdir -p $(dir $@)
	bash check/same_views.sh $(BANK_EARLY)/hzm_bank.lef $(BANK)/hzm_bank.lef > $@.new && mv $@.new $@

# Top synthesis
$(TOP)/1_synth.inputs: $(RTL_PACKAGE) $(RTL_LIB) $(RTL_BANK) $(RTL_TOP) $(FLOW)/hzm_top/config.mk \
  $(FLOW)/synth/hzm_synth.tcl $(TOP_SDC) FORCE
	$(call hash_inputs,$(call ORFS_SYNTH,$(TOP),hzm_top,$(TOP_SDC)))
$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call synthesize,$(TOP),hzm_top,$(TOP_SDC))

# Top floorplan, grid and scan flops
# The grid stage writes the bumps' feed points, and signoff/hzm_top.bumps.toml is its committed copy, which the
# sign-off run compares with the built one.
$(TOP)/2_1_floorplan.inputs: $(TOP)/1_synth.v $(FLOW)/scripts/top_floorplan.tcl $(COMMON) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_EARLY_VIEWS) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.inputs
	$(call run_stage,top_floorplan,hzm_top,$(TOP_EARLY_ENV))

$(TOP)/2_2_pdn.inputs: $(TOP)/2_1_floorplan.odb $(FLOW)/scripts/top_pdn.tcl $(COMMON) $(TOP_SDC) $(TOP_EARLY_LIBS) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.inputs
	$(call run_stage,top_pdn,hzm_top,$(TOP_EARLY_ENV))
	@cp $(TOP)/bumps.toml signoff/hzm_top.bumps.toml

$(TOP)/2_3_scan.inputs: $(TOP)/2_2_pdn.odb $(FLOW)/scripts/scan_swap.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/2_3_scan.odb: $(TOP)/2_3_scan.inputs
	$(call run_stage,scan_swap,hzm_top,$(TOP_EARLY_ENV))

# Top placement
$(TOP)/3_1_global_place.inputs: $(TOP)/2_3_scan.odb $(FLOW)/scripts/global_place.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.inputs
	$(call run_stage,global_place,hzm_top,$(TOP_EARLY_ENV))

$(TOP)/3_2_scan_chain.inputs: $(TOP)/3_1_global_place.odb $(FLOW)/scripts/scan_stitch.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_2_scan_chain.odb: $(TOP)/3_2_scan_chain.inputs
	$(call run_stage,scan_stitch,hzm_top,$(TOP_EARLY_ENV))

$(TOP)/3_3_resize.inputs: $(TOP)/3_2_scan_chain.odb $(FLOW)/scripts/resize.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_3_resize.odb: $(TOP)/3_3_resize.inputs
	$(call run_stage,resize,hzm_top,$(TOP_EARLY_ENV))

$(TOP)/3_place.inputs: $(TOP)/3_3_resize.odb $(FLOW)/scripts/detail_place.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_place.odb: $(TOP)/3_place.inputs
	$(call run_stage,detail_place,hzm_top,$(TOP_EARLY_ENV))

$(TOP)/3_place_report.inputs: $(TOP)/3_place.odb $(FLOW)/scripts/report_place.tcl \
  $(FLOW)/scripts/layout_image.py $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_place_report.txt: $(TOP)/3_place_report.inputs
	$(call run_stage,report_place,hzm_top,$(TOP_EARLY_ENV))
	$(call layout_image,$(TOP)/3_place.def,$(TOP_EARLY_LEFS),$(RUNS)/hzm_top_place.png)

# Top placement gate
$(TOP)/3_place_check.inputs: $(TOP)/3_place.odb $(FLOW)/scripts/check_place.tcl $(COMMON) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/3_place_check.txt: $(TOP)/3_place_check.inputs
	$(call run_stage,check_place,hzm_top,$(TOP_EARLY_ENV))
	@cp $(TOP)/check_place.log $@

# Placed slack in every sign-off mode
# Each mode is read in a session of its own, since its case analysis differs.
$(BANK)/3_place_modes.txt: $(BANK)/3_place_check.txt $(FLOW)/scripts/report_modes.tcl $(wildcard $(FLOW)/sdc/hzm_bank_*.sdc)
	@rm -f $@
	@for mode in func shift; do \
	  $(BANK_ENV) MODE_SDC=$(FLOW)/sdc/hzm_bank_$$mode.sdc $(OPENROAD) $(FLOW)/scripts/report_modes.tcl \
	    > $(BANK)/report_modes_$$mode.log 2>&1 || { tail -20 $(BANK)/report_modes_$$mode.log; exit 1; }; \
	  grep -E '^hzm_bank_[a-z_]+ setup WNS' $(BANK)/report_modes_$$mode.log | tee -a $@; \
	done

$(TOP)/3_place_modes.txt: $(TOP)/3_place_check.txt $(FLOW)/scripts/report_modes.tcl $(wildcard $(FLOW)/sdc/hzm_top_*.sdc)
	@rm -f $@
	@for mode in func bank_off shift; do \
	  $(TOP_EARLY_ENV) MODE_SDC=$(FLOW)/sdc/hzm_top_$$mode.sdc $(OPENROAD) $(FLOW)/scripts/report_modes.tcl \
	    > $(TOP)/report_modes_$$mode.log 2>&1 || { tail -20 $(TOP)/report_modes_$$mode.log; exit 1; }; \
	  grep -E '^hzm_top_[a-z_]+ setup WNS' $(TOP)/report_modes_$$mode.log | tee -a $@; \
	done

.PHONY: modes-bank modes-top
modes-bank: $(BANK)/3_place_modes.txt
modes-top: $(TOP)/3_place_modes.txt

# Channel use at the top's global route
$(TOP)/5_1_channels.inputs: $(TOP)/5_1_global_route.odb $(FLOW)/scripts/channel_use.tcl $(COMMON) FORCE
	$(call hash_inputs,$(TOP_EARLY_ENV))
$(TOP)/5_1_channels.txt: $(TOP)/5_1_channels.inputs
	$(call run_stage,channel_use,hzm_top,$(TOP_EARLY_ENV))

# Clock tree, routing and final views of either level
# $(1) build folder, $(2) design, $(3) environment up to the detailed route, $(4) GDS files of the level's own
# blocks, $(5) the routed stage that the final views take: the detailed route, or the timing ECO after it, $(6) the
# environment of the ECO and final stages.
define routed_stages
$(1)/4_1_clock_tree.inputs: $(1)/3_place.odb $(FLOW)/scripts/clock_tree.tcl $(ROUTED) $$($(2)_SDC_FILE) FORCE | $(1)/3_place_check.txt
	$$(call hash_inputs,$(3))
$(1)/4_1_clock_tree.odb: $(1)/4_1_clock_tree.inputs
	$$(call run_stage,clock_tree,$(2),$(3))

$(1)/4_cts.inputs: $(1)/4_1_clock_tree.odb $(FLOW)/scripts/clock_repair.tcl $(FLOW)/scripts/mend_hold.tcl \
  $(FLOW)/scripts/scan_order.tcl $(ROUTED) $$($(2)_SDC_FILE) FORCE
	$$(call hash_inputs,$(3))
$(1)/4_cts.odb: $(1)/4_cts.inputs
	$$(call run_stage,clock_repair,$(2),$(3))

$(1)/5_1_global_route.inputs: $(1)/4_cts.odb $(FLOW)/scripts/route_global.tcl $(FLOW)/scripts/mend_hold.tcl $(ROUTED) $$($(2)_SDC_FILE) FORCE
	$$(call hash_inputs,$(3))
$(1)/5_1_global_route.odb: $(1)/5_1_global_route.inputs
	$$(call run_stage,route_global,$(2),$(3))

$(1)/5_2_route.inputs: $(1)/5_1_global_route.odb $(FLOW)/scripts/route_detail.tcl $(ROUTED) FORCE
	$$(call hash_inputs,$(3))
$(1)/5_2_route.odb: $(1)/5_2_route.inputs
	$$(call run_stage,route_detail,$(2),$(3),,$(if $(filter hzm_bank,$(2)),$(BANK_ROUTE_THREADS),$(ROUTE_THREADS)))

$(1)/5_3_eco.inputs: $(1)/5_2_route.odb $(FLOW)/scripts/route_eco.tcl $(FLOW)/scripts/mend_hold.tcl \
  $(FLOW)/scripts/eco_timing.tcl $(FLOW)/scripts/eco_check.tcl $(FLOW)/scripts/eco_tune.tcl $(ROUTED) $$($(2)_SDC_FILE) FORCE
	$$(call hash_inputs,$(6))
$(1)/5_3_eco.odb: $(1)/5_3_eco.inputs
	$$(call run_stage,route_eco,$(2),$(6),,$(if $(filter hzm_top,$(2)),$(ROUTE_THREADS)))
	$$(call run_stage,eco_check,$(2),$(6))
	$$(call run_stage,eco_tune,$(2),$(6))

$(1)/6_final.inputs: $(1)/$(5).odb $(FLOW)/scripts/final.tcl $(ROUTED) $$($(2)_SDC_FILE) FORCE
	$$(call hash_inputs,$(6) FINAL_SOURCE=$(5))
$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef &: $(1)/6_final.inputs
	$$(call run_stage,final,$(2),$(6) FINAL_SOURCE=$(5))

$(1)/6_final.gds: $(1)/6_final.def $(FLOW)/scripts/gds.py $(4)
	$$(call stream_gds,$(1),$(2),$(4))

$(RUNS)/$(2)_final.png: $(1)/6_final.def $(FLOW)/scripts/layout_image.py
	$$(call layout_image,$(1)/6_final.def,$(if $(filter hzm_bank,$(2)),$(BANK_LEFS),$(TOP_LEFS)),$$@,$(if $(filter hzm_top,$(2)),$(TOP_REGION)),$(if $(filter hzm_top,$(2)),$(RUNS)/hzm_top_region.png))
endef

# Detailed route input from the guides of a stopped global route, out of the chain
.PHONY: guides-top
guides-top:
	$(TOP_EARLY_ENV) $(OPENROAD) $(FLOW)/scripts/route_guides.tcl > $(TOP)/route_guides.log 2>&1 \
	  || { tail -20 $(TOP)/route_guides.log; exit 1; }

hzm_bank_SDC_FILE := $(BANK_SDC)
hzm_top_SDC_FILE := $(TOP_SDC)
$(eval $(call routed_stages,$(BANK),hzm_bank,$(BANK_ENV),,5_3_eco,$(BANK_ENV)))
$(eval $(call routed_stages,$(TOP),hzm_top,$(TOP_EARLY_ENV),$(BANK)/6_final.gds,5_4_hold,$(TOP_ENV)))

# The top's ECO times the routed top against the routed partition's views, once their layout view is shown equal to
# the early one. Its detailed route starts only once those views exist, so that it has the machine to itself.
$(TOP)/5_3_eco.inputs: $(BANK_VIEWS) $(TOP)/same_views.txt
$(TOP)/5_2_route.inputs: | $(BANK_VIEWS)

# Setup and hold recovery on the top's routed ECO by threshold flavor: setup where the ECO's own recovery ended
# short, and hold to the ECO's hold margin where the hold mend found no input with the setup slack for a delay cell.
# The final stage takes its result.
$(TOP)/5_4_hold.inputs: $(TOP)/5_3_eco.odb $(FLOW)/scripts/eco_hold.tcl $(FLOW)/scripts/eco_timing.tcl $(ROUTED) $(TOP_SDC) FORCE
	$(call hash_inputs,$(TOP_ENV))
$(TOP)/5_4_hold.odb: $(TOP)/5_4_hold.inputs
	$(call run_stage,eco_hold,hzm_top,$(TOP_ENV))

.PHONY: cts-bank route-bank eco-bank final-bank cts-top route-top eco-top final-top
cts-bank: $(BANK)/4_cts.odb
route-bank: $(BANK)/5_2_route.odb
eco-bank: $(BANK)/5_3_eco.odb
final-bank: $(BANK)/6_final.gds $(BANK)/6_final.odb $(RUNS)/hzm_bank_final.png
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.gds $(TOP)/6_final.odb $(RUNS)/hzm_top_final.png

# Stream the layout
# The layer map and LEF list come from the kit's KLayout technology, written into the build folder so that LEF
# paths count from the DEF's folder. The kit's memories have no layout.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream_gds
	@echo "streaming $(2)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(if $(filter hzm_bank,$(2)),$(BANK_LEFS),$(TOP_LEFS))
	@start=$$(date +%s); \
	LYT=$(1)/klayout.lyt DEF=$(1)/6_final.def GDS=$(1)/6_final.gds DESIGN_NAME=$(2) \
	  GDS_FILES="$(CELL_GDS) $(3)" EMPTY_ALLOWED='^fake' \
	  klayout -zz -r $(FLOW)/scripts/gds.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }; \
	echo "$$(date '+%Y-%m-%d %H:%M') $(2) gds: $$(( $$(date +%s) - start )) s" >> $(BUILD)/flow_runs.txt
endef

# Layout pictures
# $(4) and $(5), if given, name a region in microns and its picture at a larger scale.
define layout_image
	@echo "drawing $(3)"
	@LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2)" \
	  DEF=$(1) PNG=$(3) REGION="$(4)" REGION_PNG=$(5) klayout -zz -r $(FLOW)/scripts/layout_image.py
endef

# Picture of the routed top with each partition's own cells, for the README
# It reads the final DEFs as they stand and builds nothing, so it runs after final-top. BLOCK_RUN names the build.
BLOCK_RUN ?= build of commit $(shell git rev-parse --short HEAD)
.PHONY: block-image
block-image:
	@echo "drawing $(RUNS)/hzm_top_block.png"
	@LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LEFS) $(BANK_LEFS)" \
	  TOP_DEF=$(TOP)/6_final.def BANK_DEF=$(BANK)/6_final.def PNG=$(RUNS)/hzm_top_block.png \
	  RUN="$(BLOCK_RUN)" klayout -zz -r $(FLOW)/scripts/block_image.py

# Models and bench
.PHONY: model bench
model:
	bash model/run_models.sh

bench:
	signoff run signoff/hzm_top.toml --only lock,design,bench --out build/signoff-bench

# Hand-off views
# Everything that chip integration receives, collected in one folder from the final databases. The kit has one set
# of extraction rules, so the SPEF of every corner is the same extraction. The top's timing views are written one
# corner a session, as the partition's are.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(BANK)/6_final.gds $(BANK)/hzm_bank.lef $(BANK)/hzm_bank_SS.lib $(BANK)/hzm_bank_TT.lib $(BANK)/hzm_bank_FF.lib \
  $(TOP)/6_final.gds $(TOP)/6_final.odb
	@mkdir -p $(VIEWS)/hzm_bank $(VIEWS)/hzm_top
	cp $(BANK)/6_final.gds $(VIEWS)/hzm_bank/hzm_bank.gds
	cp $(BANK)/hzm_bank.lef $(BANK)/hzm_bank_SS.lib $(BANK)/hzm_bank_TT.lib $(BANK)/hzm_bank_FF.lib $(VIEWS)/hzm_bank/
	cp $(BANK)/6_final.v $(VIEWS)/hzm_bank/hzm_bank.v
	for corner in SS TT FF; do cp $(BANK)/6_final.spef $(VIEWS)/hzm_bank/hzm_bank_$$corner.spef; done
	cp $(FLOW)/sdc/hzm_bank*.sdc upf/hzm_bank.upf $(VIEWS)/hzm_bank/
	cp $(TOP)/6_final.gds $(VIEWS)/hzm_top/hzm_top.gds
	cp $(TOP)/6_final.v $(VIEWS)/hzm_top/hzm_top.v
	for corner in SS TT FF; do cp $(TOP)/6_final.spef $(VIEWS)/hzm_top/hzm_top_$$corner.spef; done
	cp $(FLOW)/sdc/hzm_top*.sdc upf/hzm_top.upf $(VIEWS)/hzm_top/
	for corner in SS TT FF; do \
	  $(TOP_ENV) ABSTRACT_STAGE=6_final LIB_CORNER=$$corner VIEW_DIR=$(VIEWS)/hzm_top \
	    $(OPENROAD) $(FLOW)/scripts/abstract.tcl > $(VIEWS)/abstract_top_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/abstract_top_$$corner.log; exit 1; }; \
	done
	$(BANK_ENV) VIEWS_DIR=$(VIEWS)/hzm_bank openroad -threads 2 -no_splash -exit $(FLOW)/scripts/write_views.tcl \
	  > $(VIEWS)/write_views_bank.log 2>&1 || { tail -20 $(VIEWS)/write_views_bank.log; exit 1; }
	$(TOP_ENV) VIEWS_DIR=$(VIEWS)/hzm_top openroad -threads 2 -no_splash -exit $(FLOW)/scripts/write_views.tcl \
	  > $(VIEWS)/write_views_top.log 2>&1 || { tail -20 $(VIEWS)/write_views_top.log; exit 1; }
	$(BANK_ENV) PIN_ORDER_DIR=$(VIEWS)/hzm_bank PIN_ORDER_RUN="$(PIN_ORDER_RUN)" openroad -threads 2 -no_splash -exit \
	  $(FLOW)/pin_order/pin_order.tcl > $(VIEWS)/pin_order_bank.log 2>&1 || { tail -20 $(VIEWS)/pin_order_bank.log; exit 1; }
	$(TOP_ENV) PIN_ORDER_DIR=$(VIEWS)/hzm_top PIN_ORDER_RUN="$(PIN_ORDER_RUN)" openroad -threads 2 -no_splash -exit \
	  $(FLOW)/pin_order/pin_order.tcl > $(VIEWS)/pin_order_top.log 2>&1 || { tail -20 $(VIEWS)/pin_order_top.log; exit 1; }
	@ls -l $(VIEWS)/hzm_bank $(VIEWS)/hzm_top

# Committed pin orders
# The pin-order files of both levels and the integration page's tables are generated files, written from the
# final databases into the repository. PIN_ORDER_RUN names the build in them.
PIN_ORDER_RUN ?= the final database of the build of commit $(shell git rev-parse --short HEAD)
.PHONY: pin-orders
pin-orders: $(BANK)/6_final.odb $(TOP)/6_final.odb
	$(BANK_ENV) PIN_ORDER_DIR=$(FLOW)/pin_order PIN_ORDER_RUN="$(PIN_ORDER_RUN)" openroad -threads 2 -no_splash -exit \
	  $(FLOW)/pin_order/pin_order.tcl
	$(TOP_ENV) PIN_ORDER_DIR=$(FLOW)/pin_order PIN_ORDER_RUN="$(PIN_ORDER_RUN)" openroad -threads 2 -no_splash -exit \
	  $(FLOW)/pin_order/pin_order.tcl
	python3 doc/pin_tables.py $(FLOW)/pin_order hzm_top doc/pins_hzm_top.inc --run "$(PIN_ORDER_RUN)"
	python3 doc/pin_tables.py $(FLOW)/pin_order hzm_bank doc/pins_hzm_bank.inc --run "$(PIN_ORDER_RUN)"

# Sign-off of every level and the project's own checks
# The partition's sign-off needs only its own views, so under make -j2 it runs beside the top's clock tree and
# routes, with fewer threads than the flow. Each part runs to its end and records its verdict, and the target fails
# afterwards if any part failed, so one miss hides no other.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_THREADS := 6
# SIGNOFF_ARGS passes options to every sign-off run, such as --record to write its figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-bank
signoff-bank: $(SIGNOFF_OUT)/hzm_bank.status

$(SIGNOFF_OUT)/hzm_bank.status: $(BANK)/6_final.gds $(BANK)/6_final.odb $(BANK)/hzm_bank.lef $(BANK)/hzm_bank_SS.lib \
  $(BANK)/hzm_bank_TT.lib $(BANK)/hzm_bank_FF.lib signoff/hzm_bank.toml signoff/hzm_bank.limits.toml
	@mkdir -p $(SIGNOFF_OUT)
	@echo "running bank"
	@start=$$(date +%s); \
	signoff run signoff/hzm_bank.toml --out $(SIGNOFF_OUT)/hzm_bank -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/bank.log 2>&1; \
	echo $$? > $@; \
	echo "$$(date '+%Y-%m-%d %H:%M') hzm_bank signoff: $$(( $$(date +%s) - start )) s" >> $(BUILD)/flow_runs.txt; \
	tail -1 $(SIGNOFF_OUT)/bank.log

# Drop maps of every supply from a sign-off run's voltage files
# IR_RUN names the run in the pictures. Each net's drop is scaled to the named workload by the factor that
# check/targets.sh derived from the same sign-off runs.
IR_RUN ?= sign-off run of the build of commit $(shell git rev-parse --short HEAD)
.PHONY: ir-maps
ir-maps:
	$(PYTHON_EXE) $(FLOW)/scripts/ir_map.py $(SIGNOFF_OUT)/hzm_bank $(VIEWS)/ir "$(IR_RUN)" --width 1000 \
	  --workload $(BUILD)/check/targets/hzm_bank.figures
	$(PYTHON_EXE) $(FLOW)/scripts/ir_map.py $(SIGNOFF_OUT)/hzm_top $(VIEWS)/ir "$(IR_RUN)" --bumps $(TOP)/bumps.txt \
	  --workload $(BUILD)/check/targets/hzm_top.figures

signoff: $(SIGNOFF_OUT)/hzm_bank.status $(TOP)/6_final.gds $(TOP)/6_final.odb views
	@failed=""; \
	[ "$$(cat $(SIGNOFF_OUT)/hzm_bank.status)" = 0 ] || failed=" bank"; \
	for part in top scan reset power flat targets; do \
	  echo "running $$part"; \
	  start=$$(date +%s); \
	  case $$part in \
	    top) signoff run signoff/hzm_top.toml --out $(SIGNOFF_OUT)/hzm_top -j $(THREADS) $(SIGNOFF_ARGS) ;; \
	    scan) check/scan_shift.sh ;; \
	    reset) check/reset_sim.sh ;; \
	    power) check/power_sim.sh ;; \
	    flat) check/flat_timing.sh ;; \
	    targets) check/targets.sh ;; \
	  esac > $(SIGNOFF_OUT)/$$part.log 2>&1 || failed="$$failed $$part"; \
	  echo "$$(date '+%Y-%m-%d %H:%M') signoff $$part: $$(( $$(date +%s) - start )) s" >> $(BUILD)/flow_runs.txt; \
	  tail -1 $(SIGNOFF_OUT)/$$part.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: every level and check passed"
