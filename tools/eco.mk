# Synthesis of an ECO's patched level, from its copy of the sources
#
# $(call eco_synth_level,LEVEL,SOURCE_DIR,OUT_DIR) runs the project's
# synthesis script on LEVEL (vrf or vrf_lane) inside SOURCE_DIR, which holds
# rtl/ and constraints/ as the project's root does, and writes OUT_DIR/synth.v.
# $(call eco_synth,SOURCE_DIR,OUT_DIR) does it for the top.

ECO_SYNTH_VERSION = gatesyn --version

define eco_synth_level
	@mkdir -p $(3)/reports/synth
	@rm -f $(3)/synth.v
	cd $(2) && gatesyn $(CURDIR)/tools/synth.tcl $(1) -out $(abspath $(3)) -sdc constraints/$(1)/func.sdc \
	  -threads $(SYNTH_THREADS) > $(abspath $(3))/reports/synth/synth.log 2>&1 || \
	  { tail -20 $(abspath $(3))/reports/synth/synth.log; exit 1; }
endef

eco_synth = $(call eco_synth_level,vrf,$(1),$(2))
