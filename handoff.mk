BUILD_DIR ?= build/dcu
CHECKS_DIR ?= build/checks
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_RUN ?=
PORTS_DOC ?= doc/integration_ports.rst
SPARES_DOC ?= doc/integration_spares.rst
RELEASE_STAGE ?= 8_final

SHELL := /bin/bash
export FLOW_HOME RELEASE_STAGE

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/logs

HANDOFF_FILES := $(addprefix $(HANDOFF)/,dcu.gds dcu.lef dcu.v dcu.spef dcu_ss.lib dcu_ff.lib \
	dcu_func.sdc dcu_shift.sdc dcu_scan_chains.tsv dcu_scan_stages.tsv)
POWER_REPORTS := $(addprefix $(HANDOFF)/power/,full_load.txt half_load.txt idle.txt)

# A copy is made under a temporary name, so that a broken copy never looks up to date.
define handoff_copy
	@mkdir -p $(dir $@)
	cp $(1) $@.tmp && mv $@.tmp $@
endef

define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

.PHONY: handoff

# HAND-OFF SET
# The rules name the final GDS and the views, so the Makefile's stages run
# first where they are out of date.
handoff: $(BUILD_DIR)/reports/handoff_readback.txt $(if $(filter clusters,$(SPARES)),$(BUILD_DIR)/reports/spare_table.txt)

$(HANDOFF)/dcu.gds: $(BUILD_DIR)/$(RELEASE_STAGE).gds
	$(call handoff_copy,$<)

$(HANDOFF)/dcu.spef: $(BUILD_DIR)/$(RELEASE_STAGE).gds
	$(call handoff_copy,$(BUILD_DIR)/$(RELEASE_STAGE).spef)

$(HANDOFF)/dcu.lef: $(BUILD_DIR)/views/dcu.lef
	$(call handoff_copy,$<)

# The functional SDC is written in the abstract's session.
$(HANDOFF)/dcu_func.sdc: $(BUILD_DIR)/views/dcu.lef
	$(call handoff_copy,$(BUILD_DIR)/views/dcu_func.sdc)

$(HANDOFF)/dcu_shift.sdc: $(BUILD_DIR)/views/dcu_shift.sdc
	$(call handoff_copy,$<)

$(HANDOFF)/dcu_%.lib: $(BUILD_DIR)/views/dcu_%.lib
	$(call handoff_copy,$<)

$(HANDOFF)/dcu_scan_stages.tsv: $(BUILD_DIR)/$(RELEASE_STAGE).gds
	$(call handoff_copy,$(BUILD_DIR)/scan_chains.tsv)

# NETLIST AND SCAN CHAINS
$(HANDOFF)/dcu.v $(HANDOFF)/dcu_scan_chains.tsv &: $(BUILD_DIR)/$(RELEASE_STAGE).gds scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)
	$(call handoff_run,handoff_netlist,BUILD_DIR=$(BUILD_DIR) HANDOFF_DIR=$(HANDOFF) openroad -no_init -exit scripts/handoff_netlist.tcl)
	@tail -2 $(HANDOFF_LOGS)/handoff_netlist.log

# POWER REPORTS
# The power check runs here only where it has not run on this build. Its own
# copy of the netlist must equal the final one, or the reports would describe
# another database (checks.mk defaults to the placed one).
$(CHECKS_DIR)/power/netlist.v: $(BUILD_DIR)/$(RELEASE_STAGE).gds
	$(MAKE) --no-print-directory -f checks.mk check-power BUILD_DIR=$(BUILD_DIR) CHECKS_DIR=$(CHECKS_DIR) \
		CHECK_DATABASE=$(BUILD_DIR)/$(RELEASE_STAGE).odb CHECK_SPEF=$(BUILD_DIR)/$(RELEASE_STAGE).spef

$(POWER_REPORTS) &: $(CHECKS_DIR)/power/netlist.v scripts/power_report.py
	@cmp -s $(CHECKS_DIR)/power/database.v $(BUILD_DIR)/$(RELEASE_STAGE).v || \
		{ echo "FAIL $(CHECKS_DIR)/power was not made from $(BUILD_DIR)/$(RELEASE_STAGE).odb"; exit 1; }
	rm -rf $(HANDOFF)/power
	$(call handoff_run,handoff_power,python3 scripts/power_report.py --power-dir $(CHECKS_DIR)/power --netlist $(CHECKS_DIR)/power/netlist.v --out $(HANDOFF)/power)
	@ls $(POWER_REPORTS) > /dev/null

# MANIFEST AND READ-BACK
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(POWER_REPORTS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD_DIR) --run "$(HANDOFF_RUN)" --stage $(RELEASE_STAGE)

# The read-back runs in a fresh OpenROAD session and writes the port tables of
# the integration notes.
$(BUILD_DIR)/reports/handoff_readback.txt: $(HANDOFF)/MANIFEST scripts/handoff_readback.tcl
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_RUN="$(HANDOFF_RUN)" PORTS_DOC=$(PORTS_DOC) READBACK_REPORT=$@.tmp \
		openroad -no_init -exit scripts/handoff_readback.tcl > $(HANDOFF_LOGS)/handoff_readback.log 2>&1 || \
		{ cat $@.tmp; tail -3 $(HANDOFF_LOGS)/handoff_readback.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# SPARE CLUSTERS
# The cluster table of the integration notes, from the released database.
$(BUILD_DIR)/reports/spare_table.txt: $(BUILD_DIR)/$(RELEASE_STAGE).gds scripts/spare_table.py
	@mkdir -p $(dir $@)
	@set -o pipefail; openroad -python -exit scripts/spare_table.py $(BUILD_DIR)/$(RELEASE_STAGE).odb "$(HANDOFF_RUN)" \
		$(SPARES_DOC) 2>&1 | grep -v -e "^swig/python detected" -e "ORD-0039" > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@
