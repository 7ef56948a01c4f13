# Scan and reset checks

DFT_DIR ?= $(BUILD)/dft
SCAN_NETLIST ?= $(or $(PLACED_NETLIST),$(BUILD)/layout/placed.v)
XCHECK_NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/vdec.v)
SCAN_BROKEN_CHAIN ?= 4
XCHECK_DROPPED_RESET ?= vdec_pixel_out.sv:pix_valid
CHECK_SEED ?= 1

# The simulator command comes from the tool include; stop here without it
simulate ?= $(error no simulator: the tool include must define simulate (file list, top, seed))

scan_simulator = $(call simulate,{list},scan_flush_tb,{seed})
xcheck_simulator = $(call simulate,{list},reset_xcheck_tb,{seed})

.PHONY: scan-flush scan-flush-selftest reset-xcheck reset-xcheck-rtl reset-xcheck-netlist \
  reset-xcheck-selftest dft-check dft-selftest

# Shift a pattern through every chain of the stitched netlist
scan-flush: $(SCAN_NETLIST)
	scripts/scan_flush.py $< --work $(DFT_DIR)/scan --seed $(CHECK_SEED) --simulator '$(scan_simulator)'

# A copy with one chain broken must fail
scan-flush-selftest: $(SCAN_NETLIST)
	scripts/scan_flush.py $< --work $(DFT_DIR)/scan-selftest --seed $(CHECK_SEED) \
	  --break-chain $(SCAN_BROKEN_CHAIN) --simulator '$(scan_simulator)'

# Reset from an unknown state, RTL and synthesized netlist
reset-xcheck-rtl:
	scripts/reset_xcheck.py --rtl --design $(or $(DESIGN),design.json) --work $(DFT_DIR)/xcheck-rtl --seed $(CHECK_SEED) \
	  --simulator '$(xcheck_simulator)'

reset-xcheck-netlist: $(XCHECK_NETLIST)
	scripts/reset_xcheck.py --netlist $< --design $(or $(DESIGN),design.json) --work $(DFT_DIR)/xcheck-netlist \
	  --seed $(CHECK_SEED) --simulator '$(xcheck_simulator)'

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

# A copy of the RTL with one reset removed must fail
reset-xcheck-selftest:
	scripts/reset_xcheck.py --rtl --design $(or $(DESIGN),design.json) --work $(DFT_DIR)/xcheck-selftest --seed $(CHECK_SEED) \
	  --drop-reset $(XCHECK_DROPPED_RESET) --simulator '$(xcheck_simulator)'

dft-check: scan-flush reset-xcheck

dft-selftest: scan-flush-selftest reset-xcheck-selftest
