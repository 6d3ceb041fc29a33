# HAND-OFF
# The views of both levels for chip integration. They are written from the
# final databases into build/handoff, each is read back once, and the
# manifest lists every file. HANDOFF_INSTANCE names the instance folder
# that the top was built with, and the sign-off folders are those whose
# figures the read-back must give again. The read-back also judges the
# boundary paths that flat timing compared with the views. Any of them, the
# sky130 netlist and the pending list can be named on the command line, to
# write a hand-off from kept copies.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_INSTANCE ?= build/mbe_instant
HANDOFF_TOP ?= build/babbitt_mbe
HANDOFF_SIGNOFF_INSTANCE ?= build/signoff/mbe_instant
HANDOFF_SIGNOFF_TOP ?= build/signoff/babbitt_mbe
HANDOFF_SKY130 ?= build/babbitt_mbe/1_synth_sky130.v
HANDOFF_PENDING ?= signoff/pending
HANDOFF_FLAT_TIMING ?= build/flat_timing
HANDOFF_JOBS ?= 2

HANDOFF_SOURCE_mbe_instant := $(HANDOFF_INSTANCE)
HANDOFF_SOURCE_babbitt_mbe := $(HANDOFF_TOP)
HANDOFF_VIEWS := $(HANDOFF_INSTANCE)/views
HANDOFF_KIT_VIEWS := $(HANDOFF_VIEWS)/mbe_instant_slow.lib $(HANDOFF_VIEWS)/mbe_instant_typ.lib \
  $(HANDOFF_VIEWS)/mbe_instant_fast.lib

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_TCL := flow/handoff_kit.tcl

# $(1) design
handoff_views = \
  $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

HANDOFF_WRAPPERS := $(addprefix $(HANDOFF)/,$(wildcard rtl/ihp/*.sv rtl/sky130/*.sv))
HANDOFF_FILES := $(call handoff_views,mbe_instant) $(call handoff_views,babbitt_mbe) $(HANDOFF_WRAPPERS) \
  $(HANDOFF)/sky130/babbitt_mbe_sky130.v $(HANDOFF)/sky130/sky130_gates.rst $(HANDOFF)/integration.rst

handoff: runs/handoff_manifest.rst
	cp $< $(HANDOFF)/manifest.rst

# $(1) design
define handoff_design
# Extraction at the three RC corners, both netlists, and the top's abstract
$(HANDOFF)/$(1)/$(1)_typ.spef $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef \
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(if $(filter babbitt_mbe,$(1)),$(HANDOFF)/$(1)/$(1).lef) &: \
  $(HANDOFF_SOURCE_$(1))/8_final.odb flow/handoff_physical.tcl flow/rc_corners.tcl $(HANDOFF_TCL) $(if $(filter babbitt_mbe,$(1)),$(HANDOFF_KIT_VIEWS))
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	DESIGN=$(1) HANDOFF_INPUT=$(HANDOFF_SOURCE_$(1)) INSTANCE_VIEWS=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF) \
	  openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/logs/physical_$(1).log \
	  flow/handoff_physical.tcl >/dev/null
	sed -i 's/^\*DATE .*/*DATE ""/' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
	test -s $(HANDOFF)/$(1)/$(1)_pg.v

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/8_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# One session a mode, with the three corners loaded
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_SOURCE_$(1))/8_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  constraints/$(1).sdc flow/handoff_sdc.tcl $(HANDOFF_TCL) $(if $(filter babbitt_mbe,$(1)),$(HANDOFF_KIT_VIEWS))
	DESIGN=$(1) MODE=$$* HANDOFF_INPUT=$(HANDOFF_SOURCE_$(1)) INSTANCE_VIEWS=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF) \
	  openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/logs/sdc_$(1)_$$*.log \
	  flow/handoff_sdc.tcl >/dev/null
	test -s $$@
endef

$(eval $(call handoff_design,mbe_instant))
$(eval $(call handoff_design,babbitt_mbe))

# The instance's abstract and timing views are the ones that the top was
# built with. The top's timing views are written one corner a session.
$(HANDOFF)/mbe_instant/mbe_instant.lef: $(HANDOFF_VIEWS)/mbe_instant.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mbe_instant/mbe_instant_%.lib: $(HANDOFF_VIEWS)/mbe_instant_%.lib
	mkdir -p $(@D)
	cp $< $@

# The model's check and output arcs are rewritten from a derated session
# of the netlist with its parasitics, as for the instance's views. The top's
# ports have no transition budget, so the view states none.
$(HANDOFF)/babbitt_mbe/babbitt_mbe_%.lib: $(HANDOFF_TOP)/8_final.odb $(HANDOFF)/babbitt_mbe/babbitt_mbe_%.spef \
  constraints/babbitt_mbe.sdc flow/handoff_liberty.tcl flow/view_arcs.tcl flow/view_liberty.py $(HANDOFF_TCL) \
  $(HANDOFF_KIT_VIEWS)
	mkdir -p $(HANDOFF_WORK)/views
	DESIGN=babbitt_mbe CORNER=$* HANDOFF_INPUT=$(HANDOFF_TOP) INSTANCE_VIEWS=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF) \
	  MODEL=$(HANDOFF_WORK)/views/babbitt_mbe_$*_model.lib \
	  openroad -exit -no_init -no_splash -threads 1 -log $(HANDOFF_WORK)/logs/liberty_babbitt_mbe_$*.log \
	  flow/handoff_liberty.tcl >/dev/null
	$(PYTHON) flow/view_liberty.py $(HANDOFF_WORK)/views/babbitt_mbe_$*_model.lib \
	  --clocks-out $(HANDOFF_WORK)/views/babbitt_mbe_$*_clocks.tsv
	DESIGN=babbitt_mbe CORNERS=$* DATABASE=$(HANDOFF_TOP)/8_final.odb SPEF=$(HANDOFF)/babbitt_mbe/babbitt_mbe_$*.spef \
	  CLOCKS=$(HANDOFF_WORK)/views/babbitt_mbe_$*_clocks.tsv RESULT=$(HANDOFF_WORK)/views/babbitt_mbe_$*_arcs.tsv \
	  INSTANCE_VIEWS=$(HANDOFF_VIEWS) openroad -exit -no_init -no_splash -threads 2 \
	  -log $(HANDOFF_WORK)/logs/view_arcs_babbitt_mbe_$*.log flow/view_arcs.tcl >/dev/null
	$(PYTHON) flow/view_liberty.py $(HANDOFF_WORK)/views/babbitt_mbe_$*_model.lib --no-budgets \
	  --arcs $(HANDOFF_WORK)/views/babbitt_mbe_$*_arcs.tsv --out $@
	test -s $@

# WRAPPERS, SKY130 REFERENCE AND NOTES
$(HANDOFF)/rtl/%.sv: rtl/%.sv
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sky130/babbitt_mbe_sky130.v: $(HANDOFF_SKY130)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sky130/sky130_gates.rst: runs/sky130_gates.rst
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/integration.rst: doc/integration.rst
	mkdir -p $(@D)
	cp $< $@

# READ-BACK AND MANIFEST
# The read-back fails the target when a view cannot be read or does not
# give the sign-off figures again.
$(HANDOFF_WORK)/check/readback.json: $(HANDOFF_FILES) flow/handoff_check.py flow/handoff_sta.tcl flow/handoff_layout.py \
  $(HANDOFF_PENDING)
	$(PYTHON) flow/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check --jobs $(HANDOFF_JOBS) \
	  --klayout-python $(KLAYOUT_PYTHON) --pending $(HANDOFF_PENDING) --flat-timing $(HANDOFF_FLAT_TIMING) \
	  --input mbe_instant=$(HANDOFF_INSTANCE) --input babbitt_mbe=$(HANDOFF_TOP) \
	  --signoff mbe_instant=$(HANDOFF_SIGNOFF_INSTANCE) --signoff babbitt_mbe=$(HANDOFF_SIGNOFF_TOP) \
	  2>&1 | tee $(HANDOFF_WORK)/logs/check.log
	test -s $@

runs/handoff_manifest.rst: $(HANDOFF_WORK)/check/readback.json flow/handoff_manifest.py
	$(PYTHON) flow/handoff_manifest.py --handoff $(HANDOFF) --readback $< --out $@ \
	  --source mbe_instant=$(HANDOFF_INSTANCE) --source babbitt_mbe=$(HANDOFF_TOP)
