# scan shift, reset and fifo-to-register checks

CHECKS_DIR = $(BUILD)/checks
SCAN_NETLIST ?= $(PLACED).v

.PHONY: check-scan check-scan-routed check-reset-x check-latency

check-scan:
	tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

check-scan-routed:
	tools/scan_shift.sh $(ROUTED_NETLIST) $(CHECKS_DIR)/scan_shift_routed

check-reset-x:
	tools/reset_x.sh $(CHECKS_DIR)/reset_x

check-latency:
	tools/fifo_latency.sh $(CHECKS_DIR)/fifo_latency
