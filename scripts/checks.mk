# targets that the sign-off command does not measure
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA = timeout 3600 $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-vt check-vt-bad stage-margins stage-margins-bad rc-correlation rc-correlation-bad \
  ir-estimate ir-estimate-bad clock-groups \
  flat-timing flat-timing-placed flat-timing-bad placed-netlists

# Vt mix of a level's database
VT_STAGE ?= 6_final
check-vt:
	BLOCK=$(BLOCK) STAGE=$(VT_STAGE) $(CHECK_OPENROAD) scripts/check_vt_mix.tcl

# The check must fail on a partition with half its cells swapped to SLVT.
SLVT_SWAP = $(CHECKS_DIR)/vt_mix_slvt_swap
VT_BAD_SOURCE ?= build/tlc_port/2_place.odb
check-vt-bad:
	mkdir -p $(SLVT_SWAP)
	SOURCE_DB=$(VT_BAD_SOURCE) TARGET_DB=$(SLVT_SWAP)/2_place.odb $(CHECK_OPENROAD) \
	  tests/cases/vt_mix_slvt_swap/generate.tcl > $(SLVT_SWAP)/generate.log
	if BLOCK=tlc_port CHECK_DB=$(SLVT_SWAP)/2_place.odb $(CHECK_OPENROAD) scripts/check_vt_mix.tcl \
	    > $(SLVT_SWAP)/check.log 2>&1; then \
	  echo "check_vt_mix passed a partition swapped to SLVT"; exit 1; fi
	grep '^FAIL  vt mix: SLVT' $(SLVT_SWAP)/check.log || { tail $(SLVT_SWAP)/check.log; exit 1; }

# setup margin of each stage against the final extracted slack
stage-margins:
	BLOCK=$(BLOCK) THREADS=$(CHECK_THREADS) SDC_FILES="$(SDC_$(BLOCK))" \
	  OUT_DIR=$(CHECKS_DIR)/stage_margins/$(BLOCK) tclsh scripts/stage_margins.tcl

# The check must fail, and print no table, when the final SPEF is missing.
NO_SPEF = $(CHECKS_DIR)/stage_margins_no_spef
stage-margins-bad:
	rm -rf $(NO_SPEF)
	mkdir -p $(NO_SPEF)/databases
	for stage in 2_place 3_cts 4_groute 5_route 5_eco 6_final; do \
	  if [ -e build/tlc_port/$$stage.odb ]; then \
	    ln -s $(abspath build/tlc_port)/$$stage.odb $(NO_SPEF)/databases/$$stage.odb; fi; done
	if BLOCK=tlc_port STAGE_DIR=$(NO_SPEF)/databases OUT_DIR=$(NO_SPEF) tclsh scripts/stage_margins.tcl \
	    > $(NO_SPEF)/check.log 2>&1; then \
	  echo "stage_margins passed without a final SPEF"; exit 1; fi
	grep '^FAIL  stage margins: no .*6_final.spef' $(NO_SPEF)/check.log || { cat $(NO_SPEF)/check.log; exit 1; }
	if grep -q '^=' $(NO_SPEF)/check.log; then echo "stage_margins printed a table"; exit 1; fi

# pre-route per-layer RC against extraction of the routed partition
RC_STAGE_DIR ?= build/tlc_port
rc-correlation:
	BLOCK=tlc_port STAGE_DIR=$(RC_STAGE_DIR) THREADS=$(CHECK_THREADS) \
	  OUT_DIR=$(CHECKS_DIR)/rc_correlation/tlc_port tclsh scripts/rc_correlation.tcl

# The check must fail on an RC file whose M3 capacitance is a quarter high.
RC_SCALED = $(CHECKS_DIR)/rc_scaled_m3
rc-correlation-bad:
	mkdir -p $(RC_SCALED)
	tclsh tests/cases/rc_scaled_m3/generate.tcl build/tech/rc_partition.tcl $(RC_SCALED)/rc_partition.tcl
	if BLOCK=tlc_port STAGE_DIR=$(RC_STAGE_DIR) THREADS=$(CHECK_THREADS) RC_FILE=$(RC_SCALED)/rc_partition.tcl \
	    OUT_DIR=$(RC_SCALED) tclsh scripts/rc_correlation.tcl > $(RC_SCALED)/check.log 2>&1; then \
	  echo "rc_correlation passed a raised M3 capacitance"; exit 1; fi
	grep '^FAIL  rc correlation: M3 off by' $(RC_SCALED)/check.log || { tail $(RC_SCALED)/check.log; exit 1; }

# Flat timing of the routed levels, setup at the slow corner and hold at the
# fast one. Both sessions run before the target fails.
FLAT_DIR = $(CHECKS_DIR)/flat_timing
flat-timing:
	mkdir -p $(FLAT_DIR)
	status=0; \
	for role in slow fast; do \
	  CORNER_ROLE=$$role OUT_DIR=$(FLAT_DIR) $(CHECK_STA) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$role.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL) ' $(FLAT_DIR)/$$role.log || { tail -n 20 $(FLAT_DIR)/$$role.log; status=1; }; \
	done; \
	exit $$status

# The same before routing, on netlists and parasitics estimated from the
# partition's and the top's databases after their clock trees.
FLAT_PLACED = $(CHECKS_DIR)/flat_timing_placed
# Both from their clock trees: a placed top has one unbuffered clock net, whose
# propagated latency (6 ns at 17 ns of slew) made every figure meaningless.
FLAT_PARTITION_DB ?= build/tlc_port/3_cts.odb
FLAT_TOP_DB ?= build/privet_tlc/3_cts.odb
placed-netlists:
	mkdir -p $(FLAT_PLACED)
	BLOCK=tlc_port THREADS=$(CHECK_THREADS) SDC_FILES="$(SDC_tlc_port)" BUILD_DIR=$(FLAT_PLACED)/tlc_port \
	  STAGE_DB=$(FLAT_PARTITION_DB) OUT_DIR=$(FLAT_PLACED)/tlc_port \
	  $(CHECK_OPENROAD) -log $(FLAT_PLACED)/tlc_port.log scripts/placed_netlist.tcl > /dev/null
	BLOCK=privet_tlc THREADS=$(CHECK_THREADS) SDC_FILES="$(SDC_privet_tlc)" BUILD_DIR=$(FLAT_PLACED)/privet_tlc \
	  STAGE_DB=$(FLAT_TOP_DB) OUT_DIR=$(FLAT_PLACED)/privet_tlc \
	  $(CHECK_OPENROAD) -log $(FLAT_PLACED)/privet_tlc.log scripts/placed_netlist.tcl > /dev/null

FLAT_PLACED_INPUTS = TOP_NETLIST=$(FLAT_PLACED)/privet_tlc/privet_tlc.v TOP_SPEF=$(FLAT_PLACED)/privet_tlc/privet_tlc.spef \
  TOP_SDC=$(FLAT_PLACED)/privet_tlc/privet_tlc.sdc \
  PARTITION_SPEF=$(FLAT_PLACED)/tlc_port/tlc_port.spef PARASITICS=estimated
flat-timing-placed: placed-netlists
	status=0; \
	for role in slow fast; do \
	  $(FLAT_PLACED_INPUTS) PARTITION_NETLIST=$(FLAT_PLACED)/tlc_port/tlc_port.v CORNER_ROLE=$$role \
	    OUT_DIR=$(FLAT_PLACED) $(CHECK_STA) scripts/flat_timing.tcl > $(FLAT_PLACED)/$$role.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL) ' $(FLAT_PLACED)/$$role.log || { tail -n 20 $(FLAT_PLACED)/$$role.log; status=1; }; \
	done; \
	exit $$status

# The check must fail when the partition's netlist does not link, and when
# the port budgets name a reference register that the netlist does not hold.
RENAMED = $(CHECKS_DIR)/flat_timing_renamed_partition
UNKNOWN_REFERENCE = $(CHECKS_DIR)/flat_timing_unknown_reference
flat-timing-bad: placed-netlists
	mkdir -p $(RENAMED)
	tclsh tests/cases/flat_timing_renamed_partition/generate.tcl $(FLAT_PLACED)/tlc_port/tlc_port.v $(RENAMED)/tlc_port.v
	if $(FLAT_PLACED_INPUTS) PARTITION_NETLIST=$(RENAMED)/tlc_port.v CORNER_ROLE=slow OUT_DIR=$(RENAMED) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(RENAMED)/check.log 2>&1; then \
	  echo "flat_timing passed an unlinked partition"; exit 1; fi
	grep '^FAIL  flat timing: u_port0 has no cells' $(RENAMED)/check.log || { tail $(RENAMED)/check.log; exit 1; }
	mkdir -p $(UNKNOWN_REFERENCE)
	tclsh tests/cases/flat_timing_unknown_reference/generate.tcl $(FLAT_PLACED)/privet_tlc/privet_tlc.sdc \
	  $(UNKNOWN_REFERENCE)/privet_tlc.sdc
	if $(FLAT_PLACED_INPUTS) TOP_SDC=$(UNKNOWN_REFERENCE)/privet_tlc.sdc \
	    PARTITION_NETLIST=$(FLAT_PLACED)/tlc_port/tlc_port.v CORNER_ROLE=slow OUT_DIR=$(UNKNOWN_REFERENCE) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(UNKNOWN_REFERENCE)/check.log 2>&1; then \
	  echo "flat_timing passed port budgets whose reference register is not in the netlist"; exit 1; fi
	grep '^FAIL  flat timing: reference register pin no_such_register/CLK is not in the flat netlist' \
	  $(UNKNOWN_REFERENCE)/check.log || { tail $(UNKNOWN_REFERENCE)/check.log; exit 1; }

# Static IR drop of the placed top, before routing. Each partition counts at
# its own sign-off run's power, and the top is fed at the bump points alone.
IR_DB ?= build/privet_tlc/2_place.odb
PARTITION_REPORT ?= build/signoff/tlc_port/report.json
IR_DIR = $(CHECKS_DIR)/ir_estimate
ir-estimate:
	mkdir -p $(IR_DIR)
	IR_DB=$(IR_DB) PARTITION_REPORT=$(PARTITION_REPORT) OUT_DIR=$(IR_DIR) \
	  $(CHECK_OPENROAD) scripts/ir_estimate.tcl > $(IR_DIR).log 2>&1 || status=1; \
	grep -E '^(VDD|VSS):|^(ok|FAIL) ' $(IR_DIR).log || tail -n 20 $(IR_DIR).log; \
	exit $${status:-0}

# The estimate must fail with the partitions and macros at four times their power.
IR_SCALED = $(CHECKS_DIR)/ir_estimate_scaled
ir-estimate-bad:
	mkdir -p $(IR_SCALED)
	if IR_DB=$(IR_DB) PARTITION_REPORT=$(PARTITION_REPORT) POWER_SCALE=4 OUT_DIR=$(IR_SCALED) \
	    $(CHECK_OPENROAD) scripts/ir_estimate.tcl > $(IR_SCALED)/check.log 2>&1; then \
	  echo "ir_estimate passed at four times the power"; exit 1; fi
	grep '^FAIL  ir estimate: V' $(IR_SCALED)/check.log || { tail $(IR_SCALED)/check.log; exit 1; }

# Mean clock arrival of each group of the top's flops at SS and FF, with the
# partitions' flops at their pins plus their own mean arrival. The stage's
# SPEF is read where it exists.
CLOCK_STAGE ?= 6_final
clock-groups:
	mkdir -p $(CHECKS_DIR)/clock_groups
	for corner in SS FF; do \
	  BLOCK=privet_tlc CORNER=$$corner STAGE=$(CLOCK_STAGE) THREADS=$(CHECK_THREADS) SDC_FILES=$(SDC_privet_tlc) \
	    $(CHECK_OPENROAD) scripts/clock_groups.tcl > $(CHECKS_DIR)/clock_groups/$$corner.log 2>&1 || \
	    { tail -n 5 $(CHECKS_DIR)/clock_groups/$$corner.log; exit 1; }; \
	  sed -n '/^clock groups/,$$p' $(CHECKS_DIR)/clock_groups/$$corner.log; \
	done
