# ---------------------------------------------------------------------------
# OWN CHECKS
# ---------------------------------------------------------------------------
# Each target prints a table, ends on a PASS or FAIL line and exits non-zero
# on a miss. The databases default to the flow's; override them on the
# command line (make check-clocks CLOCK_DB=... CLOCK_SPEF_DIR=...).

CHECKS_BUILD := build/checks
CHECKS_DESIGN_BUILD := build/lionrock_spc
SCAN_DB ?= $(CHECKS_DESIGN_BUILD)/6_stitched.odb
CLOCK_DB ?= $(CHECKS_DESIGN_BUILD)/final.odb
CLOCK_SPEF_DIR ?=
TRUNK_DB ?= $(CHECKS_DESIGN_BUILD)/final.odb
CLOCK_PORTS := clk_core clk_lite

.PHONY: check-scan check-xprop check-clocks check-trunks check-cross-pass

check-scan:
	@tclsh checks/check_scan.tcl $(SCAN_DB) $(CHECKS_BUILD)/scan

check-xprop:
	@tclsh checks/check_xprop.tcl design.json $(CHECKS_BUILD)/xprop

check-clocks:
	@tclsh checks/check_clocks.tcl $(CLOCK_DB) $(CHECKS_BUILD)/clocks $(CLOCK_SPEF_DIR)

# The verdict line decides, so that a session that stops early also fails.
check-trunks:
	@mkdir -p $(CHECKS_BUILD)/trunks
	@TRUNK_DB=$(TRUNK_DB) TRUNK_PORTS="$(CLOCK_PORTS)" TRUNK_REPORT=$(CHECKS_BUILD)/trunks/trunks.txt \
		openroad -no_splash -no_init -exit checks/check_trunks.tcl 2>&1 | tee $(CHECKS_BUILD)/trunks/check.log; \
	grep -q '^check-trunks: PASS' $(CHECKS_BUILD)/trunks/check.log || { \
		grep -q '^check-trunks: FAIL' $(CHECKS_BUILD)/trunks/check.log || \
		echo "check-trunks: FAIL the check stopped, see $(CHECKS_BUILD)/trunks/check.log"; exit 1; }

check-cross-pass:
	@tclsh checks/check_cross_pass.tcl $(CHECKS_BUILD)/cross_pass

# check-trunks seen to fail on a bad input: a copy of the routed database
# with one stray patch on a trunk net (checks/probe_trunk_patch.tcl).
.PHONY: probe-trunk-patch
probe-trunk-patch:
	@mkdir -p $(CHECKS_BUILD)/probe_trunk_patch
	@TRUNK_DB=$(TRUNK_DB) PROBE_DB=$(CHECKS_BUILD)/probe_trunk_patch/probe.odb \
		openroad -no_splash -no_init -exit checks/probe_trunk_patch.tcl 2>&1 | tee $(CHECKS_BUILD)/probe_trunk_patch/probe.log; \
	grep -q '^probe: stray' $(CHECKS_BUILD)/probe_trunk_patch/probe.log || { echo "probe-trunk-patch: FAIL the probe database was not written"; exit 1; }
	@if $(MAKE) --no-print-directory check-trunks TRUNK_DB=$(CHECKS_BUILD)/probe_trunk_patch/probe.odb \
		CHECKS_BUILD=$(CHECKS_BUILD)/probe_trunk_patch > $(CHECKS_BUILD)/probe_trunk_patch/check.out 2>&1; then \
		echo "probe-trunk-patch: FAIL check-trunks passed a stray patch"; exit 1; fi
	@net=$$(sed -n 's/^probe: stray met3 patch on \([^ ]*\) .*/\1/p' $(CHECKS_BUILD)/probe_trunk_patch/probe.log); \
	if grep -q "^trunks: $$net: patch on met3 away from a pin, a via and the wire" $(CHECKS_BUILD)/probe_trunk_patch/trunks/check.log; then \
		echo "probe-trunk-patch: PASS check-trunks names the stray patch on $$net"; \
	else echo "probe-trunk-patch: FAIL check-trunks did not name the stray patch on $$net"; exit 1; fi
