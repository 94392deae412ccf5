# Project checks beyond sign-off

CHECKS_OUT   = $(BUILD)/checks
CASES        = tests/cases
RESET_STAGE ?= 3_place
SCAN_STAGE  ?= 3_place
SPARE_STAGE ?= 3_place
POWER_STAGE ?= 6_final
CHECK_LAYOUT = openroad -exit -no_splash -no_init -threads 1

.PHONY: check-reset check-scan check-vt check-power check-power-revb check-spares check-ir own-checks \
        check-reset-fails check-scan-fails check-vt-fails check-power-fails check-spares-fails check-ir-fails \
        own-checks-fails

# Reset from an unknown state
check-reset:
	python3 checks/reset.py --stage $(RESET_STAGE) --out $(CHECKS_OUT)/reset/$(RESET_STAGE)

check-reset-fails:
	@mkdir -p $(CHECKS_OUT)/reset_fails
	if python3 checks/reset.py --views rtl --out $(CHECKS_OUT)/reset_fails \
	    --replace $(CASES)/reset_stuck_sync/wse_reset_sync.v > $(CHECKS_OUT)/reset_fails/check.log; then \
	  echo "the reset check passed a synchronizer that never resets"; exit 1; fi
	grep '^FAIL reset' $(CHECKS_OUT)/reset_fails/check.log
	grep 'unknown after reset: axi_arvalid' $(CHECKS_OUT)/reset_fails/check.log
	@echo "the reset check failed the stuck synchronizer, as it must"

# Scan shift
check-scan:
	python3 checks/scan.py --level $(LEVEL) --part-netlist $(BUILD)/wse_part/$(SCAN_STAGE).v \
	  --top-netlist $(BUILD)/wse_top/$(SCAN_STAGE).v --out $(CHECKS_OUT)/scan

check-scan-fails:
	@mkdir -p $(CHECKS_OUT)/scan_fails
	if python3 checks/scan.py --level wse_part --part-netlist $(CASES)/scan_stuck_enable/wse_part.v \
	    --out $(CHECKS_OUT)/scan_fails > $(CHECKS_OUT)/scan_fails/check.log; then \
	  echo "the scan check passed a flop whose scan enable is tied low"; exit 1; fi
	grep '^FAIL scan' $(CHECKS_OUT)/scan_fails/check.log
	grep -E '^  chain 0: .* [1-9][0-9]* wrong' $(CHECKS_OUT)/scan_fails/check.log
	@echo "the scan check failed the stuck enable, as it must"

# Threshold voltage share
check-vt:
	python3 checks/vt.py --level $(LEVEL)

check-vt-fails:
	@mkdir -p $(CHECKS_OUT)/vt_fails
	if python3 checks/vt.py --level wse_part --netlist $(CASES)/vt_heavy/wse_part.v \
	    > $(CHECKS_OUT)/vt_fails/check.log; then \
	  echo "the threshold voltage check passed a netlist with 40% SLVT cells"; exit 1; fi
	grep '^FAIL vt' $(CHECKS_OUT)/vt_fails/check.log
	@echo "the threshold voltage check failed the SLVT-heavy netlist, as it must"

# Idle power against full load
check-power:
	python3 checks/power.py --stage $(POWER_STAGE) --out $(CHECKS_OUT)/power

# Revision B's final layouts, from make revb-all
check-power-revb:
	python3 checks/power.py --revision b --stage 6_final --out $(CHECKS_OUT)/power_revb

check-power-fails:
	@mkdir -p $(CHECKS_OUT)/power_fails
	if python3 checks/power.py --reports $(CASES)/power_idle_high > $(CHECKS_OUT)/power_fails/check.log; then \
	  echo "the power check passed an idle engine at a quarter of its load"; exit 1; fi
	grep '^FAIL power' $(CHECKS_OUT)/power_fails/check.log
	grep 'over$$' $(CHECKS_OUT)/power_fails/check.log
	@echo "the power check failed the high idle power, as it must"

# Spare flop clocks
check-spares:
	SPARE_DEF=$(OUT)/$(SPARE_STAGE).def $(CHECK_LAYOUT) checks/spares.tcl

check-spares-fails:
	@mkdir -p $(CHECKS_OUT)/spares_fails
	if SPARE_DEF=$(CASES)/spare_gated/3_place.def SPARE_CLOCKS=clk $(CHECK_LAYOUT) checks/spares.tcl \
	    > $(CHECKS_OUT)/spares_fails/check.log; then \
	  echo "the spare check passed a spare flop behind a clock gate"; exit 1; fi
	grep '^FAIL spares' $(CHECKS_OUT)/spares_fails/check.log
	grep 'spare_0_0_flop_clk is clocked from clk through clock_gate' $(CHECKS_OUT)/spares_fails/check.log
	@echo "the spare check failed the gated spare flop, as it must"

# IR drop of both levels together
check-ir:
	python3 checks/ir.py --reports $(BUILD)/signoff

check-ir-fails:
	@mkdir -p $(CHECKS_OUT)/ir_fails
	if python3 checks/ir.py --reports $(CASES)/ir_over > $(CHECKS_OUT)/ir_fails/check.log; then \
	  echo "the IR check passed a 2.14% drop"; exit 1; fi
	grep '^FAIL ir' $(CHECKS_OUT)/ir_fails/check.log
	@echo "the IR check failed the 2.14% drop, as it must"

# Flat timing of the engine
# The memories have a typical view alone, which serves both corners. The bad input is a copy of the top's final
# netlist and parasitics, written at check time, in which u_part0's clock pin follows a chain of 16 buffers.
.PHONY: check-flat check-flat-fails
FLAT_OUT         = $(CHECKS_OUT)/flat
FLAT_MEMORY_LIBS = $(foreach memory,fakeram7_256x256 fakeram7_64x256 fakeram_256x128,$(LIB_DIR)/$(memory).lib)
FLAT_SS_LIBS     = $(call corner_libs,SS) $(FLAT_MEMORY_LIBS)
FLAT_FF_LIBS     = $(call corner_libs,FF) $(FLAT_MEMORY_LIBS)
FLAT_LATE        = $(FLAT_OUT)/late_partition

check-flat:
	python3 checks/flat_timing.py --threads $(THREADS) --out $(FLAT_OUT)

check-flat-fails:
	python3 $(CASES)/flat_late_clock/late_clock.py $(BUILD)/wse_top/6_final.v $(BUILD)/wse_top/6_final.spef $(FLAT_LATE)
	if python3 checks/flat_timing.py --threads $(THREADS) --top-netlist $(FLAT_LATE)/wse_top.v \
	    --top-spef $(FLAT_LATE)/wse_top.spef --out $(FLAT_LATE) > $(FLAT_LATE)/check.log; then \
	  echo "the flat check passed a partition clocked 16 buffers late"; exit 1; fi
	grep '^FAIL flat' $(FLAT_LATE)/check.log
	grep -E '^  hold ff top to partition +-[0-9]+\.[0-9] ps .* -> u_part0/' $(FLAT_LATE)/check.log
	@echo "the flat check failed the late partition clock, as it must"

# Memory derates against the kit's spread between corners
# The bad input is a copy of the partition's functional constraints in which the brick-buffer banks take only
# 10% late at SS.
.PHONY: check-derates check-derates-fails
DERATE_SDC   = constraints/wse_part_func.sdc constraints/wse_part_shift.sdc constraints/wse_top_func.sdc \
               constraints/wse_top_shift.sdc
DERATE_FAILS = $(CHECKS_OUT)/derates_fails

check-derates:
	python3 checks/corner_spread.py --table $(CHECKS_OUT)/derates/spread.txt --sdc $(DERATE_SDC)

check-derates-fails:
	@mkdir -p $(DERATE_FAILS)
	sed 's/? 1.10 : 1.55}/? 1.10 : 1.10}/' constraints/wse_part_func.sdc > $(DERATE_FAILS)/wse_part_func.sdc
	if python3 checks/corner_spread.py --table $(DERATE_FAILS)/spread.txt --sdc $(DERATE_FAILS)/wse_part_func.sdc \
	    > $(DERATE_FAILS)/check.log; then \
	  echo "the derate check passed banks derated by 10% at SS"; exit 1; fi
	grep '^FAIL corner spread' $(DERATE_FAILS)/check.log
	grep -q 'at SS: late delay 1.10, where the spread needs at least' $(DERATE_FAILS)/check.log
	@echo "the derate check failed the 10% derate, as it must"

# All checks
# Every check runs even after a failure, and the target fails if any did. The floorplan check is taken on the
# layouts as they stand, so that a changed source does not start the flow again from here.
OWN_CHECKS = check-reset "check-scan LEVEL=wse_part" "check-scan LEVEL=wse_top" "check-vt LEVEL=wse_part" \
             "check-vt LEVEL=wse_top" check-power check-power-revb "check-spares LEVEL=wse_part" "check-spares LEVEL=wse_top" \
             "check-floorplan LEVEL=wse_part -o $(BUILD)/wse_part/3_place.odb" \
             "check-floorplan LEVEL=wse_top -o $(BUILD)/wse_top/3_place.odb" check-ir check-flat \
             "xor-revb LEVEL=wse_part" "xor-revb LEVEL=wse_top" check-derates "memory-slack LEVEL=wse_part" \
             "memory-slack LEVEL=wse_top"
OWN_CHECKS_FAILS = check-reset-fails check-scan-fails check-vt-fails check-power-fails check-spares-fails \
                   check-ir-fails check-floorplan-fails check-flat-fails check-derates-fails

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks: $${failed#, }"; exit 1; fi; \
	echo "PASS own checks"

own-checks-fails:
	@failed=""; \
	for target in $(OWN_CHECKS_FAILS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bad inputs: $${failed#, } did not fail as they must"; exit 1; fi; \
	echo "PASS bad inputs: every check failed its bad input"
