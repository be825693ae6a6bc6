# Synthesis of the ECO's patched top, from its copy of the sources
#
# $(call eco_synth,SOURCE_DIR,OUT_DIR) runs the project's synthesis script on
# the top inside SOURCE_DIR, which holds rtl/ and constraints/ as the project's
# root does, and writes OUT_DIR/synth.v.

ECO_SYNTH_VERSION = gatesyn --version

define eco_synth
	@mkdir -p $(2)/reports/synth
	@rm -f $(2)/synth.v
	cd $(1) && gatesyn $(CURDIR)/tools/synth.tcl vrf -out $(abspath $(2)) -sdc constraints/vrf/func.sdc \
	  -threads $(SYNTH_THREADS) > $(abspath $(2))/reports/synth/synth.log 2>&1 || \
	  { tail -20 $(abspath $(2))/reports/synth/synth.log; exit 1; }
endef
