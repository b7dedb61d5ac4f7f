# ==============================================================================
# top.mk
# Top level flow targets with hardened partitions
# ==============================================================================

hje_top_MACROS :=
hje_top_SDC    := flow/sdc/hje_top.func.sdc

TOP_BUILD := build/hje_top
TOP_LOGS  := $(TOP_BUILD)/logs
TOP_VIEWS := $(TOP_BUILD)/views
TOP_RTL    = rtl/hje_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/front/*.sv rtl/bank/*.sv rtl/top/*.sv))
TOP_SDC    = $(sort $(wildcard flow/sdc/hje_top*.sdc flow/sdc/*.tcl))

# Runs OpenROAD on level $(1) with script $(2), logging to $(3), with further
# environment settings in $(4).
define top_openroad
	@mkdir -p $(TOP_LOGS)
	$(4) FLOW_DIR=$(CURDIR)/flow DESIGN_NAME=$(1) BUILD_DIR=$(CURDIR)/build/$(1) \
	  MACROS='$($(1)_MACROS)' SDC_FILE=$(CURDIR)/$($(1)_SDC) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) \
	  > $(TOP_LOGS)/$(3).log 2>&1 || { tail -30 $(TOP_LOGS)/$(3).log; exit 1; }
	@grep -h '^FLOW ' $(TOP_LOGS)/$(3).log
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The partitions are black boxes here, so CI can check the top's constraints
# on this netlist before any partition is placed.
$(TOP_BUILD)/stamps/synth: FORCE
	$(call flow_stamp,$(TOP_RTL) flow/synth.mk flow/top/config.mk,$(FLOW_DONT_USE) $(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_LOGS)
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(FLOW_THREADS) \
	  SDC_FILE=$(CURDIR)/$(hje_top_SDC) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  clean_synth do-yosys-canonicalize do-yosys > $(TOP_LOGS)/hje_top.synth.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/hje_top.synth.log; exit 1; }
	@# The black boxes keep the parameter values that slang gave them, and
	@# OpenROAD's netlist reader refuses a parameterised instance.
	perl -0777 -pe 's/^(\s*)(hje_bank|hje_front) #\(\n(?:[^\n]*\n)*?\s*\) (u_\w+) \(/$$1$$2 $$3 (/mg' \
	  $(TOP_BUILD)/orfs/results/asap7/hje_top/base/1_2_yosys.v > $@
	@! grep -q '^ *hje_\(bank\|front\) #(' $@
	cp $(TOP_BUILD)/orfs/reports/asap7/hje_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	@awk '/design hierarchy/ { tree = 1 } tree && $$NF ~ /^hje_(bank|front)$$/ { blocks += $$1 } \
	  tree && $$NF == "hje_top" { total = $$1 } \
	  END { print "FLOW SYNTH hje_top own cells", total - blocks, "beside", blocks, "partitions" }' \
	  $(TOP_BUILD)/1_synth_stat.txt

.PHONY: synth-top
synth-top: $(TOP_BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The top reads the views that each partition's flow writes from its final
# database, one corner a session. The LEF comes with the slow view.
define top_view
$(TOP_VIEWS)/$(1)_$(2).lib: build/$(1)/$(1)_$(2).lib
	@mkdir -p $(TOP_VIEWS)
	cp $$< $$@
endef

TOP_CORNERS := slow typical fast
$(foreach level,hje_bank hje_front,$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view,$(level),$(corner)))))

# A pattern rule replaces only the first % of a prerequisite, so the LEF
# copies have a rule each.
define top_lef
$(TOP_VIEWS)/$(1).lef: build/$(1)/$(1)_slow.lib
	@mkdir -p $(TOP_VIEWS)
	cp build/$(1)/$(1).lef $$@
endef

$(foreach level,hje_bank hje_front,$(eval $(call top_lef,$(level))))

# The partitions' GDS is copied with their views, so that the top's GDS
# and its sign-off read the layout that its LEFs were written from, even
# while a partition is being rebuilt.
define top_gds
$(TOP_VIEWS)/$(1).gds: build/$(1)/6_final.gds build/$(1)/$(1)_slow.lib
	@mkdir -p $(TOP_VIEWS)
	cp build/$(1)/6_final.gds $$@
endef

$(foreach level,hje_bank hje_front,$(eval $(call top_gds,$(level))))

TOP_VIEW_FILES := $(foreach level,hje_bank hje_front,$(TOP_VIEWS)/$(level).lef $(TOP_VIEWS)/$(level).gds \
                    $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(level)_$(corner).lib))

.PHONY: views-top
views-top: $(TOP_VIEW_FILES)

# Early views. With ABSTRACT_SOURCE-like views of the front end's clock-tree
# database the top can be started before the front end is routed. They are
# kept for that purpose only: top-05 was placed and routed on them and then
# missed hold by 10 ps and kept the early LEF master, so the top is built on
# the partitions' final views from its floorplan on.
TOP_EARLY := $(TOP_BUILD)/views_early

$(TOP_EARLY)/hje_bank_%.lib: build/hje_bank/hje_bank_%.lib
	@mkdir -p $(TOP_EARLY)
	cp $< $@

$(TOP_EARLY)/hje_bank.lef: build/hje_bank/hje_bank_slow.lib
	@mkdir -p $(TOP_EARLY)
	cp build/hje_bank/hje_bank.lef $@

$(TOP_EARLY)/hje_front_%.lib: build/hje_front/4_cts.odb flow/scripts/abstract.tcl
	@mkdir -p $(TOP_EARLY)
	$(call flow_openroad,hje_front,flow/scripts/abstract.tcl,hje_front.early_$*,VIEW_CORNER=$* VIEW_STAGE=4_cts VIEW_DIR=$(CURDIR)/$(TOP_EARLY))

$(TOP_EARLY)/hje_front.lef: $(TOP_EARLY)/hje_front_slow.lib

TOP_EARLY_FILES := $(foreach level,hje_bank hje_front,$(TOP_EARLY)/$(level).lef \
                     $(foreach corner,$(TOP_CORNERS),$(TOP_EARLY)/$(level)_$(corner).lib))

.PHONY: views-early-top
views-early-top: $(TOP_EARLY_FILES)

# ------------------------------------------------------------------------------
# Floorplan, scan and placement
# ------------------------------------------------------------------------------
TOP_ENV       = TOP_FLOW=1 NETLIST=$(CURDIR)/$(TOP_BUILD)/1_synth.v VIEW_DIR=$(CURDIR)/$(TOP_VIEWS)
TOP_EARLY_ENV = NETLIST=$(CURDIR)/$(TOP_BUILD)/1_synth.v VIEW_DIR=$(CURDIR)/$(TOP_EARLY)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/hje_bank.lef $(TOP_VIEWS)/hje_front.lef \
                              flow/top/floorplan.tcl flow/scripts/pdn.tcl flow/scripts/rail_feed.tcl \
                              $(FLOW_SCRIPTS)
	$(call top_openroad,hje_top,flow/top/floorplan.tcl,hje_top.floorplan,$(TOP_ENV))

.PHONY: floorplan-top
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/scan.tcl $(FLOW_SCRIPTS)
	$(call top_openroad,hje_top,flow/top/scan.tcl,hje_top.scan,$(TOP_ENV))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_scan.odb flow/top/place.tcl flow/top/scan_stitch.tcl \
                          $(filter %_slow.lib %_fast.lib,$(TOP_VIEW_FILES)) $(TOP_SDC) $(FLOW_SCRIPTS)
	$(call top_openroad,hje_top,flow/top/place.tcl,hje_top.place,$(TOP_ENV))

.PHONY: scan-top place-top
scan-top:  $(TOP_BUILD)/2_scan.odb
place-top: $(TOP_BUILD)/3_place.odb

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and fill
# ------------------------------------------------------------------------------
# Each stage reruns when the content of its database, scripts, constraints or
# partition views changes.
define top_stage
$(TOP_BUILD)/stamps/$(1): $(TOP_BUILD)/$(2).odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) $(3) $(4) $$(TOP_SDC) $$($(6)_FILES))

$(TOP_BUILD)/$(5).odb: $(TOP_BUILD)/stamps/$(1)
	$$(call top_openroad,hje_top,$(3),hje_top.$(1),$$($(6)_ENV))
endef

TOP_VIEW_ENV = $(TOP_ENV)

$(eval $(call top_stage,cts,3_place,flow/top/cts.tcl,flow/scripts/clock_report.tcl,4_cts,TOP_VIEW))
$(eval $(call top_stage,grt,4_cts,flow/scripts/global_route.tcl,flow/scripts/port_hold.tcl,5_1_grt,TOP_VIEW))
$(eval $(call top_stage,route,5_1_grt,flow/scripts/detail_route.tcl,,5_2_route,TOP_VIEW))
$(eval $(call top_stage,eco,5_2_route,flow/scripts/eco.tcl,flow/scripts/eco_procs.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_retime.tcl flow/scripts/eco_repair.tcl flow/scripts/port_hold.tcl,5_3_eco,TOP_VIEW))
$(eval $(call top_stage,close,5_3_eco,flow/scripts/eco_close.tcl,flow/scripts/eco_procs.tcl flow/scripts/eco_retime.tcl flow/scripts/eco_repair.tcl flow/scripts/port_hold.tcl,5_4_close,TOP_VIEW))
$(eval $(call top_stage,final,5_4_close,flow/scripts/final.tcl,flow/scripts/clock_report.tcl,6_final,TOP_VIEW))

# The partitions' GDS are merged in by cell name, with their views' LEFs.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(CURDIR)/$(TOP_VIEWS)/hje_bank.lef $(CURDIR)/$(TOP_VIEWS)/hje_front.lef
TOP_GDS  = $(FLOW_GDS) $(CURDIR)/$(TOP_VIEWS)/hje_bank.gds $(CURDIR)/$(TOP_VIEWS)/hje_front.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_VIEWS)/hje_bank.gds $(TOP_VIEWS)/hje_front.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --lef-files $(TOP_LEFS)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=hje_top -rd in_def=6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CURDIR)/$(TOP_LOGS)/hje_top.stream.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(TOP_LOGS)/hje_top.stream.log; exit 1; }
	@grep -h 'ERROR\|WARN' $(TOP_LOGS)/hje_top.stream.log || true
	openroad -python -exit flow/scripts/wire_shapes.py $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def \
	  $(TOP_LOGS)/hje_top.stream.log $(TOP_BUILD)/6_final.stubs 2>&1 | grep '^FLOW'
	python3 flow/scripts/stream_patch.py $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.stubs

.PHONY: cts-top grt-top route-top eco-top final-top
cts-top:   $(TOP_BUILD)/4_cts.odb
grt-top:   $(TOP_BUILD)/5_1_grt.odb
route-top: $(TOP_BUILD)/5_2_route.odb
eco-top:   $(TOP_BUILD)/5_3_eco.odb
final-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
