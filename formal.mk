FORMAL_DIR ?= build/formal
MUTANT ?= input_reset

.PHONY: formal-mutant

# MUTANT EQUIVALENCE
# MUTANT names a patch in tests/cases/formal/ that is applied to a copy of rtl/.
# The t_ready patch is an observable mutant, kept to show that the proof can fail.
formal-mutant:
	rm -rf $(FORMAL_DIR)/$(MUTANT)
	mkdir -p $(FORMAL_DIR)/$(MUTANT)/gold/rtl $(FORMAL_DIR)/$(MUTANT)/gate/rtl
	cp rtl/*.sv $(FORMAL_DIR)/$(MUTANT)/gold/rtl/
	cp rtl/*.sv $(FORMAL_DIR)/$(MUTANT)/gate/rtl/
	patch -s -p1 -d $(FORMAL_DIR)/$(MUTANT)/gate < tests/cases/formal/$(MUTANT)_mutant.patch
	MUTANT=$(MUTANT) FORMAL_DIR=$(FORMAL_DIR)/$(MUTANT) yosys -q -l $(FORMAL_DIR)/$(MUTANT)/miter.log -c formal/miter.tcl
	cp formal/mutant.sby $(FORMAL_DIR)/$(MUTANT)/
	cd $(FORMAL_DIR)/$(MUTANT) && sby -f mutant.sby
