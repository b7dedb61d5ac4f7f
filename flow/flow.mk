# ==============================================================================
# flow.mk
# Partition flow targets from synthesis to GDS and views
# ==============================================================================

FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7
FLOW_LOGS    := build/flow

# The platform overwrites DONT_USE_CELLS, so it is passed on make's command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The front end's synthesis also leaves out the AND-OR cells of six inputs
# and more. In the rebuild of commit 9b6338b, 1,213 OA33x2 (913 in front-10)
# gathered in the reorder unit's entry selection, 186 of them in one 10 um
# square, where 204 of the detailed router's 422 violations after pass 10
# lay; the route was still at 236 after pass 16, at 12 minutes a pass.
hje_front_DONT_USE := OA33x2_* AO33x2_* OA222x2_* AO222x2_* AO322x2_* AO331x* AO332x* AO333x* OA331x* OA332x* OA333x*

FLOW_SCRIPTS := flow/scripts/load.tcl

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage depends on a stamp that holds the checksum of its inputs and
# settings. The stamp is rewritten only when that checksum changes, so a
# stage reruns when an input's content changes, not when it is touched.
define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage of level $(1) with script $(2), logging to $(3),
# with any further environment settings in $(4).
define flow_openroad
	@mkdir -p $(FLOW_LOGS) build/$(1)
	$(4) FLOW_DIR=$(CURDIR)/flow DESIGN_NAME=$(1) BUILD_DIR=$(CURDIR)/build/$(1) \
	  MACROS='$($(1)_MACROS)' NETLIST=$(CURDIR)/build/$(1)/1_synth.v \
	  SDC_FILE=$(CURDIR)/$($(1)_SDC) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) \
	  > $(FLOW_LOGS)/$(3).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(3).log; exit 1; }
	@grep -h '^FLOW ' $(FLOW_LOGS)/$(3).log
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
hje_bank_UNIT    := bank
hje_bank_MACROS  := fakeram_256x128 fakeram_256x64 fakeregfile_32x46
hje_bank_SDC     := flow/sdc/hje_bank.func.sdc

hje_front_UNIT   := front
hje_front_MACROS := fakeregfile_128x64 fakeregfile_64x64
hje_front_SDC    := flow/sdc/hje_front.func.sdc

flow_sdc = $(sort $(wildcard flow/sdc/$(1).*sdc flow/sdc/$(1).sdc flow/sdc/*.tcl))

flow_rtl = rtl/hje_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
           $(sort $(wildcard rtl/$($(1)_UNIT)/*.sv))

# ------------------------------------------------------------------------------
# Stage rules for one level
# ------------------------------------------------------------------------------
define flow_level

build/$(1)/stamps/synth: FORCE
	$$(call flow_stamp,$$(call flow_rtl,$(1)) flow/synth.mk flow/$$($(1)_UNIT)/config.mk,$(FLOW_DONT_USE) $$($(1)_DONT_USE) $$(call flow_rtl,$(1)))

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p $(FLOW_LOGS)
	taskset -c $$(FLOW_CPUS) $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$$($(1)_UNIT)/config.mk PROJECT_ROOT=$$(CURDIR) \
	  WORK_HOME=$$(CURDIR)/build/$(1)/orfs NUM_CORES=$$(FLOW_THREADS) \
	  SDC_FILE=$$(CURDIR)/$$($(1)_SDC) DONT_USE_CELLS='$$(FLOW_DONT_USE) $$($(1)_DONT_USE)' \
	  clean_synth do-yosys-canonicalize do-yosys > $$(FLOW_LOGS)/$(1).synth.log 2>&1 \
	  || { tail -30 $$(FLOW_LOGS)/$(1).synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/$$($(1)_UNIT)/floorplan.tcl flow/scripts/pdn.tcl flow/scripts/floorplan_checks.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call flow_openroad,$(1),flow/$$($(1)_UNIT)/floorplan.tcl,$(1).floorplan)

build/$(1)/stamps/scan: build/$(1)/2_floorplan.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/scan_swap.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/2_scan.odb: build/$(1)/stamps/scan
	$$(call flow_openroad,$(1),flow/scripts/scan_swap.tcl,$(1).scan)

build/$(1)/stamps/gplace: build/$(1)/2_scan.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/3_gplace.odb: build/$(1)/stamps/gplace
	$$(call flow_openroad,$(1),flow/scripts/global_place.tcl,$(1).gplace)

build/$(1)/stamps/place: build/$(1)/3_gplace.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/place.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$(call flow_openroad,$(1),flow/scripts/place.tcl,$(1).place)

build/$(1)/stamps/cts: build/$(1)/3_place.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/cts.tcl flow/scripts/scan_restitch.tcl flow/scripts/port_hold.tcl flow/scripts/clock_report.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	$$(call flow_openroad,$(1),flow/scripts/cts.tcl,$(1).cts)

build/$(1)/stamps/grt: build/$(1)/4_cts.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/global_route.tcl flow/scripts/port_hold.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/5_1_grt.odb: build/$(1)/stamps/grt
	$$(call flow_openroad,$(1),flow/scripts/global_route.tcl,$(1).grt)

build/$(1)/stamps/route: build/$(1)/5_1_grt.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/detail_route.tcl)

build/$(1)/5_2_route.odb: build/$(1)/stamps/route
	$$(call flow_openroad,$(1),flow/scripts/detail_route.tcl,$(1).route)

build/$(1)/stamps/eco: build/$(1)/5_2_route.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/eco.tcl flow/scripts/eco_procs.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_retime.tcl flow/scripts/eco_repair.tcl flow/scripts/port_hold.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/5_3_eco.odb: build/$(1)/stamps/eco
	$$(call flow_openroad,$(1),flow/scripts/eco.tcl,$(1).eco)

build/$(1)/stamps/close: build/$(1)/5_3_eco.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/eco_close.tcl flow/scripts/eco_procs.tcl flow/scripts/eco_retime.tcl flow/scripts/eco_repair.tcl flow/scripts/port_hold.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/5_4_close.odb: build/$(1)/stamps/close
	$$(call flow_openroad,$(1),flow/scripts/eco_close.tcl,$(1).close)

build/$(1)/stamps/final: build/$(1)/5_4_close.odb FORCE
	$$(call flow_stamp,$$< $$(FLOW_SCRIPTS) flow/scripts/final.tcl flow/scripts/clock_report.tcl $$($(1)_SDC) $$(call flow_sdc,$(1)))

build/$(1)/6_final.odb: build/$(1)/stamps/final
	$$(call flow_openroad,$(1),flow/scripts/final.tcl,$(1).final)

build/$(1)/6_final.gds: build/$(1)/6_final.odb
	$$(call flow_stream,$(1))

$$(foreach corner,$$(FLOW_VIEW_CORNERS),$$(eval $$(call flow_view,$(1),$$(corner))))

endef

# ------------------------------------------------------------------------------
# GDS and views
# ------------------------------------------------------------------------------
# The KLayout technology names its LEFs relative to the DEF's folder, so it
# is written beside the DEF. A LEF path that does not resolve leaves the GDS
# without its vias and gives only a warning.
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$($(1)_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
FLOW_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit's fakerams have no layout, so their cells stay empty in the GDS.
define flow_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $(call FLOW_LEFS,$(1))
	cd build/$(1) && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=$(1) -rd in_def=6_final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CURDIR)/$(FLOW_LOGS)/$(1).stream.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(FLOW_LOGS)/$(1).stream.log; exit 1; }
	@grep -h 'ERROR\|WARN' $(FLOW_LOGS)/$(1).stream.log || true
	openroad -python -exit flow/scripts/wire_shapes.py build/$(1)/6_final.odb build/$(1)/6_final.def \
	  $(FLOW_LOGS)/$(1).stream.log build/$(1)/6_final.stubs 2>&1 | grep '^FLOW'
	python3 flow/scripts/stream_patch.py build/$(1)/6_final.gds build/$(1)/6_final.stubs
endef

# One OpenROAD session a corner, since with several loaded the fast view
# takes the slow corner's clock-to-output.
FLOW_VIEW_CORNERS := slow typical fast

define flow_view
build/$(1)/$(1)_$(2).lib: build/$(1)/6_final.odb flow/scripts/abstract.tcl
	$$(call flow_openroad,$(1),flow/scripts/abstract.tcl,$(1).views_$(2),VIEW_CORNER=$(2))
endef

$(eval $(call flow_level,hje_bank))
$(eval $(call flow_level,hje_front))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: FORCE synth-bank floorplan-bank scan-bank gplace-bank place-bank cts-bank grt-bank
.PHONY: route-bank eco-bank final-bank views-bank
.PHONY: synth-front floorplan-front scan-front gplace-front place-front cts-front grt-front
.PHONY: route-front eco-front final-front views-front
.PHONY: check-floorplan-bank check-floorplan-front check-floorplan-bad flow-ci

FORCE:

synth-bank:      build/hje_bank/1_synth.v
floorplan-bank:  build/hje_bank/2_floorplan.odb
scan-bank:       build/hje_bank/2_scan.odb
gplace-bank:     build/hje_bank/3_gplace.odb
place-bank:      build/hje_bank/3_place.odb
cts-bank:        build/hje_bank/4_cts.odb
grt-bank:        build/hje_bank/5_1_grt.odb
route-bank:      build/hje_bank/5_2_route.odb
eco-bank:        build/hje_bank/5_3_eco.odb
final-bank:      build/hje_bank/6_final.odb build/hje_bank/6_final.gds
views-bank:      $(foreach corner,$(FLOW_VIEW_CORNERS),build/hje_bank/hje_bank_$(corner).lib)

synth-front:     build/hje_front/1_synth.v
floorplan-front: build/hje_front/2_floorplan.odb
scan-front:      build/hje_front/2_scan.odb
gplace-front:    build/hje_front/3_gplace.odb
place-front:     build/hje_front/3_place.odb
cts-front:       build/hje_front/4_cts.odb
grt-front:       build/hje_front/5_1_grt.odb
route-front:     build/hje_front/5_2_route.odb
eco-front:       build/hje_front/5_3_eco.odb
final-front:     build/hje_front/6_final.odb build/hje_front/6_final.gds
views-front:     $(foreach corner,$(FLOW_VIEW_CORNERS),build/hje_front/hje_front_$(corner).lib)

# The check reads the floorplan and the latest placed database of the level.
flow_check = CHECK_LEVEL=$(1) CHECK_FLOORPLAN=$(2) CHECK_PLACED=$(3) \
  openroad -exit -no_init scripts/check_floorplan.tcl

flow_placed = $$(ls -t build/$(1)/3_place.odb build/$(1)/3_gplace.odb 2>/dev/null | head -1)

check-floorplan-bank: build/hje_bank/3_gplace.odb
	$(call flow_check,hje_bank,build/hje_bank/2_scan.odb,$(call flow_placed,hje_bank))

check-floorplan-front: build/hje_front/3_gplace.odb
	$(call flow_check,hje_front,build/hje_front/2_scan.odb,$(call flow_placed,hje_front))

# Breaks copies of the bank's databases once for every rule, and passes only
# if the check then fails on each of them.
FLOW_CASES := build/flow/cases

check-floorplan-bad: build/hje_bank/3_gplace.odb
	@mkdir -p $(FLOW_CASES)
	CASE_FLOORPLAN=build/hje_bank/2_scan.odb CASE_PLACED=$< \
	  CASE_FLOORPLAN_OUTPUT=$(FLOW_CASES)/2_scan_bad.odb CASE_PLACED_OUTPUT=$(FLOW_CASES)/3_place_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl > $(FLOW_CASES)/floorplan_bad.log 2>&1
	! $(call flow_check,hje_bank,$(FLOW_CASES)/2_scan_bad.odb,$(FLOW_CASES)/3_place_bad.odb) \
	  > $(FLOW_CASES)/check_bad.log 2>&1
	@grep '^CHECK' $(FLOW_CASES)/check_bad.log
	@for rule in utilisation keep-out pin-side orientation scan slvt routing-layers; do \
	  grep -q "^CHECK FAIL $$rule" $(FLOW_CASES)/check_bad.log \
	    || { echo "check missed the broken $$rule rule"; exit 1; }; done

flow-ci: gplace-bank check-floorplan-bank check-floorplan-bad

# ------------------------------------------------------------------------------
# Hold readings
# ------------------------------------------------------------------------------
# Measurements behind the hold margins and the scan order (runs/hold-1.rst):
# the census of a level's hold buffers by stage and endpoint class, and the
# hold slack of every endpoint at four stages' parasitics, compared in turn
# by scripts/hold_delta.py. They read the level's stage databases as they
# stand, without building or changing them, and stop if one is missing.
.PHONY: hold-census-hje_bank hold-census-hje_front hold-gap-hje_bank hold-gap-hje_front
.PHONY: hold-gap-state-hje_bank hold-gap-state-hje_front

hold-census-hje_bank hold-census-hje_front: hold-census-%:
	$(call flow_openroad,$*,flow/scripts/hold_census.tcl,$*.census)
	@cat build/$*/reports/hold_census.txt

HOLD_GAP_STATES := tree grt routed extract

hold-gap-hje_bank hold-gap-hje_front: hold-gap-%:
	@for state in $(HOLD_GAP_STATES); do \
	  $(MAKE) --no-print-directory hold-gap-state-$* GAP_STATE=$$state || exit 1; done
	python3 scripts/hold_delta.py build/$*/reports/hold_gap_tree.csv build/$*/reports/hold_gap_grt.csv
	python3 scripts/hold_delta.py build/$*/reports/hold_gap_routed.csv build/$*/reports/hold_gap_extract.csv

hold-gap-state-hje_bank hold-gap-state-hje_front: hold-gap-state-%:
	$(call flow_openroad,$*,flow/scripts/hold_gap.tcl,$*.gap_$(GAP_STATE),GAP_STATE=$(GAP_STATE))
