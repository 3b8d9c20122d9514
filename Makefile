SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BLOCK ?= tlc_port
THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

BLOCKS := tlc_port privet_tlc
PARTITIONS_privet_tlc := tlc_port

# stage inputs
NETLIST_tlc_port ?= build/tlc_port/synth.v
NETLIST_privet_tlc ?= build/privet_tlc/synth.v
SDC_tlc_port ?= constraints/tlc_port.func.sdc
SDC_privet_tlc ?= constraints/privet_tlc.func.sdc
# The top reads its partitions' views from their trees at the earliest. A
# placed partition's clock pin carries the load of every flop inside, and the
# top's tree then chained some 300 delay buffers to match it.
ABSTRACT_FROM ?= 3_cts
# The final stage takes both levels from their ECO stage (flow/stages/eco.tcl),
# which they share: it extracts the routed layout in a session of its own,
# swaps cells on failing setup paths for their SLVT twins, sizes up the
# drivers of slew misses, splits long wires over the slew limit, adds hold
# buffers, and routes again the nets of the edited cells and their
# neighbours (the top: every signal net). The partition's detailed route
# alone missed hold at FF by 1.0 ps at one endpoint in trial-20, with the
# same inputs that met it by +0.2 ps in trial-19. The top's final stage
# takes the Vt-only pass after its ECO (flow/stages/eco_vt.tcl), because the
# ECO routes every signal net of the top again and the new wires left one
# pin 1.3 ps over the slew limit in trial-21. FINAL_FROM=5_route on the
# command line takes the detailed route instead, at both levels.
FINAL_FROM_tlc_port := 5_eco
FINAL_FROM_privet_tlc := 5_eco_vt
ifdef FINAL_FROM
FINAL_FROM_tlc_port := $(FINAL_FROM)
FINAL_FROM_privet_tlc := $(FINAL_FROM)
endif

.PHONY: all tech floorplan pdn place cts groute route eco eco_vt final abstract views handoff model clean-block FORCE
all: final

include flow/synth/synth.mk
include scripts/checks.mk

# technology
TECH := build/tech/tech.tcl
# The stages hash the technology setup's run-time file alone. A wildcard over
# build/tech gave an empty list to a make that started with an empty build
# folder and the whole list to the next one, so the stamps of a partition
# built by the first changed under the second, and every stage ran again
# (trial-13). The other files in build/tech are written by the same script
# from the kit; a change in the kit's files or in flow/tech/rc_model.tcl
# alone therefore needs make clean-tech to take effect.
TECH_FILES = $(TECH)
# The top's RC has occupancies of its own, which the run-time file does not
# show, so the top's stages hash its RC file as well.
RC_FILE_privet_tlc := build/tech/rc_top.tcl
build/tech/rc_top.tcl: $(TECH) ;

$(TECH): flow/tech/setup.tcl flow/tech/rc_model.tcl
	tclsh $<

.PHONY: clean-tech
clean-tech:
	rm -rf build/tech

tech: $(TECH)

# Each stage is redone when the content of its inputs changes. The stamp
# holds a hash of the inputs and the settings, and is rewritten only when
# that hash changes, so its date stands for the content.
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# Two makes may check one stamp at once under make signoff, so each writes
# its own temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo "$(strip $(2))"; sha256sum $(sort $(filter-out FORCE,$(1))); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define openroad
	@mkdir -p $(@D)/logs
	BLOCK=$(1) THREADS=$(THREADS) NETLIST=$(NETLIST_$(1)) SDC_FILES="$(SDC_$(1))" $(4) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(@D)/logs/$(2).log flow/stages/$(3).tcl
endef

block_views = build/$(1)/views/$(1).lef $(foreach role,slow typical fast,build/$(1)/views/$(1)_$(role).lib)
views = $(foreach partition,$(PARTITIONS_$(1)),$(call block_views,$(partition)))
handoff_views = $(addprefix build/handoff/$(1)/,$(1).gds $(1).lef $(foreach corner,SS TT FF,$(1)_$(corner).lib) \
  $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc manifest.txt)

define block_rules
COMMON_$(1) := $$(FLOW_LIB) flow/blocks/$(1)/setup.tcl $$(TECH_FILES) $$(RC_FILE_$(1)) $$(call views,$(1)) \
  $$(SDC_$(1)) $$(wildcard constraints/$(1).*.sdc)
SETTINGS_$(1) := $(1) $$(NETLIST_$(1)) $$(SDC_$(1))

build/$(1)/1_floorplan.hash: $$(NETLIST_$(1)) $$(basename $$(NETLIST_$(1)))_sync_flops.txt \
    $$(COMMON_$(1)) flow/stages/floorplan.tcl flow/blocks/$(1)/floorplan.tcl flow/scan/insert.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.hash
	$$(call openroad,$(1),1_floorplan,floorplan)

build/$(1)/1_pdn.hash: build/$(1)/1_floorplan.odb $$(COMMON_$(1)) flow/stages/pdn.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/1_pdn.odb: build/$(1)/1_pdn.hash
	$$(call openroad,$(1),1_pdn,pdn)

build/$(1)/2_place.hash: build/$(1)/1_pdn.odb $$(COMMON_$(1)) flow/stages/place.tcl \
    flow/scan/stitch.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/2_place.odb: build/$(1)/2_place.hash
	$$(call openroad,$(1),2_place,place)

build/$(1)/3_cts.hash: build/$(1)/2_place.odb $$(COMMON_$(1)) flow/stages/cts.tcl \
    flow/blocks/$(1)/clock.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/3_cts.odb: build/$(1)/3_cts.hash
	$$(call openroad,$(1),3_cts,cts)

build/$(1)/4_groute.hash: build/$(1)/3_cts.odb $$(COMMON_$(1)) flow/stages/groute.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/4_groute.odb: build/$(1)/4_groute.hash
	$$(call openroad,$(1),4_groute,groute)

build/$(1)/5_route.hash: build/$(1)/4_groute.odb $$(COMMON_$(1)) flow/stages/route.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/5_route.odb: build/$(1)/5_route.hash
	$$(call openroad,$(1),5_route,route)

build/$(1)/5_eco.hash: build/$(1)/5_route.odb $$(COMMON_$(1)) flow/stages/eco.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/5_eco.odb: build/$(1)/5_eco.hash
	$$(call openroad,$(1),5_eco,eco)

# A Vt-only pass after the ECO (flow/stages/eco_vt.tcl): the driver of a
# pin that the ECO's new wires leave over the slew limit is swapped for its
# SLVT twin, and no wire changes.
build/$(1)/5_eco_vt.hash: build/$(1)/5_eco.odb $$(COMMON_$(1)) flow/stages/eco_vt.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)))
build/$(1)/5_eco_vt.odb: build/$(1)/5_eco_vt.hash
	$$(call openroad,$(1),5_eco_vt,eco_vt)

build/$(1)/6_final.hash: build/$(1)/$$(FINAL_FROM_$(1)).odb $$(COMMON_$(1)) flow/stages/final.tcl \
    flow/stages/gds.py $$(foreach partition,$$(PARTITIONS_$(1)),build/$$(partition)/6_final.gds) FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)) $$(FINAL_FROM_$(1)))
build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef \
    build/$(1)/6_final.sdc &: build/$(1)/6_final.hash
	$$(call openroad,$(1),6_final,final,FINAL_FROM=$$(FINAL_FROM_$(1)))

# One corner a session, so that each view carries its own corner's delays.
build/$(1)/abstract.hash: build/$(1)/$$(ABSTRACT_FROM).odb $$(COMMON_$(1)) \
    flow/stages/abstract.tcl FORCE
	$$(call stamp,$$^,$$(SETTINGS_$(1)) $$(ABSTRACT_FROM))
$$(call block_views,$(1)) &: build/$(1)/abstract.hash
	$$(call openroad,$(1),abstract_SS,abstract,CORNER=SS SOURCE=$$(ABSTRACT_FROM))
	$$(call openroad,$(1),abstract_TT,abstract,CORNER=TT SOURCE=$$(ABSTRACT_FROM))
	$$(call openroad,$(1),abstract_FF,abstract,CORNER=FF SOURCE=$$(ABSTRACT_FROM))

# The hand-off views take the final outputs, the partition's views and the
# technology setup as they stand. As prerequisites they would be rebuilt from
# any newer flow file, and the top from the partition's tree-stage views
# unless ABSTRACT_FROM=6_final, so the views would no longer be those that
# were signed off.
HANDOFF_INPUTS_$(1) := $$(foreach suffix,odb gds v spef,build/$(1)/6_final.$$(suffix)) $$(call views,$(1))
build/$(1)/handoff.hash: $$(FLOW_LIB) flow/blocks/$(1)/setup.tcl $$(wildcard constraints/$(1).*.sdc) \
    flow/stages/handoff_liberty.tcl flow/stages/handoff_sdc.tcl flow/stages/handoff_manifest.tcl FORCE
	@for file in $$(TECH_FILES) $$(HANDOFF_INPUTS_$(1)); do \
	  test -f $$$$file || { echo "no $$$$file"; exit 1; }; done
	$$(call stamp,$$^ $$(TECH_FILES) $$(HANDOFF_INPUTS_$(1)),$(1) $$(SDC_$(1)))
$$(call handoff_views,$(1)) &: build/$(1)/handoff.hash
	rm -rf build/handoff/$(1)
	mkdir -p build/handoff/$(1)
	cp build/$(1)/6_final.gds build/handoff/$(1)/$(1).gds
	cp build/$(1)/6_final.v build/handoff/$(1)/$(1).v
	cp build/$(1)/6_final.spef build/handoff/$(1)/$(1).spef
	$$(call openroad,$(1),handoff_SS,handoff_liberty,CORNER=SS)
	$$(call openroad,$(1),handoff_TT,handoff_liberty,CORNER=TT)
	$$(call openroad,$(1),handoff_FF,handoff_liberty,CORNER=FF)
	$$(call openroad,$(1),handoff_func,handoff_sdc,MODE=func)
	$$(call openroad,$(1),handoff_shift,handoff_sdc,MODE=shift)
	BLOCK=$(1) OPENROAD=$$(OPENROAD) LIBERTY_SDC="$$(SDC_$(1))" PARTITION_VIEWS="$$(call views,$(1))" \
	  MAKE_RUN="make $$(MAKECMDGOALS) $$(MAKEOVERRIDES)" tclsh flow/stages/handoff_manifest.tcl
endef

# Every level has its rules here, so that a top builds its partitions' views.
$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# stages of BLOCK
B := build/$(BLOCK)

floorplan: $(B)/1_floorplan.odb
pdn: $(B)/1_pdn.odb
place: $(B)/2_place.odb
cts: $(B)/3_cts.odb
groute: $(B)/4_groute.odb
route: $(B)/5_route.odb
eco: $(B)/5_eco.odb
eco_vt: $(B)/5_eco_vt.odb
final: $(B)/6_final.odb
abstract: $(call block_views,$(BLOCK))

# final outputs and views of BLOCK, rebuilt where their inputs changed
views: $(B)/6_final.gds $(B)/6_final.v $(B)/6_final.spef $(B)/6_final.sdc $(call block_views,$(BLOCK))

# views for chip integration in build/handoff/BLOCK, both levels unless
# BLOCK is given
ifeq ($(origin BLOCK),file)
HANDOFF_BLOCKS := $(BLOCKS)
else
HANDOFF_BLOCKS := $(BLOCK)
endif
handoff: $(foreach block,$(HANDOFF_BLOCKS),build/handoff/$(block)/manifest.txt)

model:
	$(MAKE) -C model

clean-block:
	rm -rf $(B)/*.odb $(B)/*.hash $(B)/*.gds $(B)/views

# floorplan and scan targets
.PHONY: check-floorplan check-floorplan-bad check-floorplan-channel-bad
check-floorplan: $(B)/2_place.odb
	BLOCK=$(BLOCK) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a partition whose east-column SRAM is turned.
TURNED := build/tests/floorplan_turned_macro
check-floorplan-bad: build/tlc_port/2_place.odb
	mkdir -p $(TURNED)
	SOURCE_DB=$< TARGET_DB=$(TURNED)/2_place.odb $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/floorplan_turned_macro/generate.tcl > $(TURNED)/generate.log
	if BLOCK=tlc_port CHECK_DB=$(TURNED)/2_place.odb $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(TURNED)/check.log 2>&1; then \
	  echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep -q '^FAIL  sram .*pins facing' $(TURNED)/check.log || { tail $(TURNED)/check.log; exit 1; }
	grep '^FAIL  sram' $(TURNED)/check.log

# The check must fail on a top whose channel between u_port2 and u_port3
# has lost its VDD straps. The top is taken as it stands, since as a
# prerequisite it would be rebuilt whenever ABSTRACT_FROM differs from its
# build's.
UNSTRAPPED := build/tests/floorplan_channel_without_vdd
FLOORPLAN_BAD_TOP ?= build/privet_tlc/2_place.odb
check-floorplan-channel-bad:
	@test -f $(FLOORPLAN_BAD_TOP) || { echo "no $(FLOORPLAN_BAD_TOP)"; exit 1; }
	mkdir -p $(UNSTRAPPED)
	SOURCE_DB=$(FLOORPLAN_BAD_TOP) TARGET_DB=$(UNSTRAPPED)/2_place.odb $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  tests/cases/floorplan_channel_without_vdd/generate.tcl > $(UNSTRAPPED)/generate.log
	if BLOCK=privet_tlc CHECK_DB=$(UNSTRAPPED)/2_place.odb $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	    scripts/check_floorplan.tcl > $(UNSTRAPPED)/check.log 2>&1; then \
	  echo "check_floorplan passed a channel without VDD straps"; exit 1; fi
	grep '^FAIL  channel_straps u_port2-u_port3: .* crossing 0 and' $(UNSTRAPPED)/check.log || \
	  { tail $(UNSTRAPPED)/check.log; exit 1; }

# scan shift simulation of the placed partition, and its failure on a chain
# with one stage bypassed
SKIPPED := build/tests/scan_chain_skipped_stage
.PHONY: scan-shift-placed scan-shift-bad
scan-shift-placed: build/tlc_port/2_place.odb
	SCAN_SIM_DIR=build/tlc_port/scan_sim_placed scripts/scan_shift_sim tlc_port $< build/tlc_port/reports/scan_chains.txt
scan-shift-bad: build/tlc_port/2_place.odb
	mkdir -p $(SKIPPED)
	SOURCE_DB=$< TARGET_DB=$(SKIPPED)/2_place.odb $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/scan_chain_skipped_stage/generate.tcl > $(SKIPPED)/generate.log
	if SCAN_SIM_DIR=$(SKIPPED)/scan_sim scripts/scan_shift_sim tlc_port $(SKIPPED)/2_place.odb \
	    build/tlc_port/reports/scan_chains.txt > $(SKIPPED)/check.log 2>&1; then \
	  echo "scan_shift_sim passed a chain with a stage bypassed"; exit 1; fi
	grep -q 'SCAN SHIFT FAIL' $(SKIPPED)/check.log || { tail $(SKIPPED)/check.log; exit 1; }
	grep ' wrong$$' $(SKIPPED)/check.log | grep -v ' 0 wrong$$'

# four-state simulation from reset, and its failure on an unknown request valid
.PHONY: four-state four-state-bad
four-state:
	scripts/four_state_sim --out build/four_state
four-state-bad:
	scripts/four_state_sim --bad-input --out build/four_state_bad

# Sign-off rebuilds both levels to GDS, the top on the routed partition's
# views, then runs the project's checks, each routed-level check once more on
# its bad input (where it must fail), and the command on each level. Once the
# partition is final, its checks and its sign-off run go beside the top's
# build, which reads only the partition's final outputs and views; the top's
# checks follow its final stage, and its run the partition's run as well.
# Each step runs even when one before it fails (make -k), and make signoff
# fails if any did. SIGNOFF_FLAGS passes options to the command on both
# levels, e.g. "--record -j 12"; SIGNOFF_FLAGS_tlc_port or
# SIGNOFF_FLAGS_privet_tlc to one of them.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_tlc_port ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_privet_tlc ?= $(SIGNOFF_FLAGS)
SIGNOFF_STEPS_tlc_port := scan-shift-tlc_port four-state check-vt-tlc_port rc-correlation \
  stage-margins-tlc_port check-vt-bad stage-margins-bad rc-correlation-bad check-floorplan-tlc_port \
  signoff-run-tlc_port
SIGNOFF_STEPS_privet_tlc := scan-shift-privet_tlc check-vt-privet_tlc stage-margins-privet_tlc flat-timing \
  flat-timing-bad check-floorplan-privet_tlc check-floorplan-channel-bad signoff-run-privet_tlc
# The top's build is one job of its own, named first, so that make -j starts
# it at once and keeps its slot while the partition's steps share the others;
# as a chain of stamps and stages in this make, it waited for free slots.
SIGNOFF_STEPS := $(SIGNOFF_STEPS_tlc_port) $(SIGNOFF_STEPS_privet_tlc)
# Given by make signoff, so that the top's steps, and the netlists of the
# placed levels that flat-timing-bad takes, wait for the top's final stage.
SIGNOFF_TOP ?=
$(SIGNOFF_STEPS_privet_tlc) placed-netlists: $(SIGNOFF_TOP)
.PHONY: signoff signoff-top-final $(SIGNOFF_STEPS)
signoff:
	$(MAKE) final BLOCK=tlc_port ABSTRACT_FROM=6_final
	$(MAKE) -k signoff-top-final $(SIGNOFF_STEPS) ABSTRACT_FROM=6_final SIGNOFF_TOP=signoff-top-final
signoff-top-final:
	$(MAKE) final BLOCK=privet_tlc ABSTRACT_FROM=6_final

scan-shift-tlc_port:
	scripts/scan_shift_sim tlc_port build/tlc_port/6_final.odb build/tlc_port/reports/scan_chains.txt
scan-shift-privet_tlc:
	scripts/scan_shift_sim privet_tlc build/privet_tlc/6_final.odb build/privet_tlc/reports/scan_chains.txt \
	  build/tlc_port/6_final.odb build/tlc_port/reports/scan_chains.txt
define signoff_steps
check-floorplan-$(1):
	$$(MAKE) check-floorplan BLOCK=$(1)
check-vt-$(1):
	$$(MAKE) check-vt BLOCK=$(1)
stage-margins-$(1):
	$$(MAKE) stage-margins BLOCK=$(1)
signoff-run-$(1):
	signoff run signoff/$(1).toml $$(SIGNOFF_FLAGS_$(1))
endef
# The top's run takes the partition's own run (levels, power, ir), so a
# parallel make must finish that first.
signoff-run-privet_tlc: signoff-run-tlc_port
$(foreach block,$(BLOCKS),$(eval $(call signoff_steps,$(block))))

# layout picture for the README, from a stage database
# The database is drawn as it stands. As a prerequisite it would be brought
# up to date with this command's settings, and a top drawn without
# ABSTRACT_FROM=6_final was once rebuilt from the partition's tree views.
# The top is drawn from its own database alone, its cells coloured by unit,
# so it reads no routing layers unless some are named.
PICTURE_STAGE ?= 2_place
PICTURE_LAYERS_tlc_port := M6.BLK:d0e0f0,M3.BLK:90b0e0,PLACEMENT_BLK:f0d0d0,OUTLINE:b8b8b8,M9:d07070
PICTURE_LAYERS_privet_tlc :=
PICTURE_LAYERS ?= $(PICTURE_LAYERS_$(BLOCK))
.PHONY: picture
picture:
	@test -f $(B)/$(PICTURE_STAGE).odb || { echo "no $(B)/$(PICTURE_STAGE).odb"; exit 1; }
	BLOCK=$(BLOCK) THREADS=1 STAGE=$(PICTURE_STAGE) PICTURE=runs/$(BLOCK)_$(PICTURE_STAGE).png PICTURE_LAYERS=$(PICTURE_LAYERS) \
	  PICTURE_WIDTH=800 PICTURE_HEIGHT=500 $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  runs/layout_picture.tcl

# landing check, as CI runs it
.PHONY: ci
ci:
	scripts/ci
