SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set. It must hold platforms/ihp-sg13g2)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set. It must hold ihp-sg13g2 and sky130A)
endif

PYTHON ?= python3
THREADS_mbe_instant ?= 8
THREADS_babbitt_mbe ?= 8

# ABC maps against the core clock period, 137.5 MHz
CLOCK_PERIOD_PS := 7272

# KIT FILES
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SKY130_DIR := $(PDK_ROOT)/sky130A/libs.ref

IHP_SYNTH_KIT := \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

IHP_KIT := \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules \
  /opt/signoff/sdc.tcl

SKY130_SYNTH_KIT := \
  $(SKY130_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SKY130_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)

# TARGETS
.PHONY: all synth sky130 floorplan-instant pdn-instant place-instant views \
  floorplan-top pdn-top place-top instance top cell-counts bench check-floorplan ci signoff \
  signoff-instance signoff-top scan-shift fourstate sky130-check sky130-gates flat-timing \
  current-density clean handoff FORCE

all: synth sky130 instance top

instance: build/mbe_instant/8_final.gds build/mbe_instant/8_final.spef
top: build/babbitt_mbe/8_final.gds build/babbitt_mbe/8_final.spef

synth: build/mbe_instant/1_synth.v build/babbitt_mbe/1_synth.v

sky130: build/babbitt_mbe/1_synth_sky130.v

floorplan-instant: build/mbe_instant/2_floorplan.odb
pdn-instant: build/mbe_instant/3_pdn.odb
place-instant: build/mbe_instant/4_place.odb

floorplan-top: build/babbitt_mbe/2_floorplan.odb
pdn-top: build/babbitt_mbe/3_pdn.odb
place-top: build/babbitt_mbe/4_place.odb

# The benches as sign-off runs them, on RTL
bench:
	signoff run signoff/mbe_instant.toml --only design,bench
	signoff run signoff/babbitt_mbe.toml --only design,bench

# Unit benches of the mapping, the instance and the top's register units
.PHONY: unit
unit:
	mkdir -p build/unit/instant build/unit/top build/unit/map
	$(MAKE) -C tests/unit/instant run OUT=$(CURDIR)/build/unit/instant
	$(MAKE) -C tests/unit/top run OUT=$(CURDIR)/build/unit/top
	BUILD=$(CURDIR)/build/unit/map tests/unit/map/run.sh

check-floorplan: build/mbe_instant/4_place.odb
	$(PYTHON) flow/check_floorplan.py mbe_instant

ci:
	bash .ci/run

# SIGN-OFF AND OWN CHECKS
# Each sign-off run and each own check is a target of its own, so that
# 'make -k signoff' reports every one of them.
signoff: signoff-instance signoff-top scan-shift fourstate sky130-check sky130-gates flat-timing current-density check-floorplan \
  ir-corners ir-memtest current-density-memtest power-sources-check antenna-instance antenna-top

# A run that renews runs/signoff.csv gives SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

# The final SPEF is built here too, since flow/compare_builds.sh compares it.
signoff-instance: build/mbe_instant/8_final.odb build/mbe_instant/8_final.gds build/mbe_instant/8_final.spef
	signoff run signoff/mbe_instant.toml -j $(THREADS_mbe_instant) $(SIGNOFF_FLAGS)

signoff-top: build/babbitt_mbe/8_final.odb build/babbitt_mbe/8_final.gds build/babbitt_mbe/8_final.spef \
  $(INSTANCE_VIEWS) | signoff-instance
	signoff run signoff/babbitt_mbe.toml -j $(THREADS_babbitt_mbe) $(SIGNOFF_FLAGS)

# RELEASE
# signoff refuses to record in a release run, so the release runs judge the
# built databases against the committed record, each in a folder of its own
# so that the sign-off folders that the top and the hand-off read stay.
.PHONY: release release-instance release-top
release: release-instance release-top

release-instance: build/mbe_instant/8_final.odb build/mbe_instant/8_final.gds build/mbe_instant/8_final.spef
	signoff run signoff/mbe_instant.toml -j $(THREADS_mbe_instant) --release --out build/release/mbe_instant

release-top: build/babbitt_mbe/8_final.odb build/babbitt_mbe/8_final.gds build/babbitt_mbe/8_final.spef \
  $(INSTANCE_VIEWS)
	signoff run signoff/babbitt_mbe.toml -j $(THREADS_babbitt_mbe) --release --out build/release/babbitt_mbe

scan-shift: build/mbe_instant/8_final.odb build/babbitt_mbe/8_final.odb
	tests/scan/run.sh $^

fourstate:
	tests/fourstate/run.sh

sky130-check: build/babbitt_mbe/1_synth_sky130.v
	$(PYTHON) tests/sky130/check_netlist.py $<

sky130-gates: build/babbitt_mbe/1_synth_sky130.v
	tests/sky130/run.sh

# Both read the layouts, parasitics and current reports of the last
# sign-off runs, and fail when those are missing. 'make signoff' makes them
# last, with -j too.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-timing current-density ir-corners ir-memtest: | signoff-instance signoff-top
current-density-memtest: | ir-memtest
endif

# The top's release run reads the instance's sign-off folder, which a
# sign-off run of the instance in the same make empties first.
ifneq ($(filter signoff signoff-instance,$(MAKECMDGOALS)),)
release-top: | signoff-instance
endif

flat-timing:
	flow/flat_timing.sh

current-density:
	$(PYTHON) flow/check_current_density.py build/signoff/mbe_instant \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  --carrying TopMetal1
	$(PYTHON) flow/check_current_density.py build/signoff/babbitt_mbe \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef build/mbe_instant/views/mbe_instant.lef \
	  --carrying TopMetal2 --carrying TopVia2

# The same limits with the memory test's activity, on the runs that
# ir-memtest leaves at each corner
IR_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
current-density-memtest:
	$(foreach corner,$(IR_CORNER_NAMES),\
	  $(PYTHON) flow/check_current_density.py build/ir_memtest/mbe_instant_$(corner) \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    --carrying TopMetal1 &&) true
	$(foreach corner,$(IR_CORNER_NAMES),\
	  $(PYTHON) flow/check_current_density.py build/ir_memtest/babbitt_mbe_$(corner) \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef build/mbe_instant/views/mbe_instant.lef \
	    --carrying TopMetal2 --carrying TopVia2 &&) true

# The drop at the slow and fast corners, in runs of their own
ir-corners: build/mbe_instant/8_final.odb build/babbitt_mbe/8_final.odb
	flow/ir_corners.sh

# The drop at all three corners with the activity of a memory test
ir-memtest: build/mbe_instant/8_final.odb build/babbitt_mbe/8_final.odb
	IR_CORNERS_DIR=build/ir_memtest IR_WORKLOAD=test=memtest flow/ir_corners.sh

# ANTENNAS IN THE GDS
# The kit's antenna deck, made strict, on each final GDS with the banks'
# and the instances' own metal and gates. Each run takes over half an hour.
.PHONY: antenna antenna-instance antenna-top
antenna: antenna-instance antenna-top

antenna-instance: build/mbe_instant/8_final.gds flow/check_antenna_gds.py
	$(KLAYOUT_PYTHON) flow/check_antenna_gds.py --gds $< --top mbe_instant --out build/antenna/mbe_instant --threads 4

antenna-top: build/babbitt_mbe/8_final.gds flow/check_antenna_gds.py
	$(KLAYOUT_PYTHON) flow/check_antenna_gds.py --gds $< --top babbitt_mbe --out build/antenna/babbitt_mbe --threads 4

# SUPPLY FEED POINTS
# The ir checks feed the top at its strap ends and each instance at the
# top's TopVia2 arrays. The lists are committed, since CI reads both
# configurations without a build, and power-sources-check fails when they
# differ from what the top's database gives.
.PHONY: power-sources power-sources-check ir-corners ir-memtest current-density-memtest
power-sources: build/babbitt_mbe/8_final.odb flow/pdn_straps.tcl
	DATABASE=$< openroad -exit -no_init -threads 1 \
	  -log build/babbitt_mbe/logs/power_sources.log flow/power_sources.tcl

power-sources-check: build/babbitt_mbe/8_final.odb flow/pdn_straps.tcl
	mkdir -p build/power_sources
	DATABASE=$< OUT_DIR=build/power_sources openroad -exit -no_init -threads 1 \
	  -log build/power_sources/power_sources.log flow/power_sources.tcl
	diff signoff/babbitt_mbe.sources.toml build/power_sources/babbitt_mbe.sources.toml
	diff signoff/mbe_instant.sources.toml build/power_sources/mbe_instant.sources.toml

clean:
	rm -rf build/mbe_instant build/babbitt_mbe build/recip_bits

# SYNTHESIS
RTL := $(sort $(wildcard rtl/*.sv))

# $(1) design, $(2) kit, $(3) netlist, $(4) stamp, $(5) wrapper folder, $(6) kit files
define synthesis
build/$(1)/stamps/$(4): FORCE
	@flow/stamp.sh $$@ $(RTL) $(sort $(wildcard $(5)/*.sv)) flow/synth.tcl $(6) \
	  "CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)" "YOSYS=$$(YOSYS_VERSION)"

build/$(1)/$(3): build/$(1)/stamps/$(4)
	mkdir -p build/$(1)/logs
	DESIGN=$(1) KIT=$(2) BUILD_DIR=build/$(1) PACKAGE=rtl/mbe_pkg.sv CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TMPDIR=/tmp \
	  yosys -q -l build/$(1)/logs/$(basename $(3)).log -c flow/synth.tcl
	test -s $$@
endef

$(eval $(call synthesis,mbe_instant,ihp-sg13g2,1_synth.v,synth,rtl/ihp,$(IHP_SYNTH_KIT)))
$(eval $(call synthesis,babbitt_mbe,ihp-sg13g2,1_synth.v,synth,rtl/ihp,$(IHP_SYNTH_KIT)))
$(eval $(call synthesis,babbitt_mbe,sky130,1_synth_sky130.v,synth_sky130,rtl/sky130,$(SKY130_SYNTH_KIT)))

# STAGES
# The files that a stage script sources are named after it
# (floorplan_top.tcl), so its stamp covers them too. Every stage of the top
# reads the instance views.
INSTANCE_VIEWS := \
  build/mbe_instant/views/mbe_instant.lef \
  build/mbe_instant/views/mbe_instant_slow.lib \
  build/mbe_instant/views/mbe_instant_fast.lib \
  build/mbe_instant/views/mbe_instant_typ.lib \
  build/mbe_instant/views/mbe_instant_slow_clock.tcl \
  build/mbe_instant/views/mbe_instant_fast_clock.tcl \
  build/mbe_instant/views/mbe_instant_typ_clock.tcl

STAGE_INPUTS_mbe_instant :=
STAGE_INPUTS_babbitt_mbe := $(INSTANCE_VIEWS)

# $(1) design, $(2) checkpoint, $(3) script, $(4) upstream checkpoint
define stage
build/$(1)/stamps/$(2): build/$(1)/$(4) $$(STAGE_INPUTS_$(1)) FORCE
	@flow/stamp.sh $$@ build/$(1)/$(4) $$(STAGE_INPUTS_$(1)) flow/common.tcl \
	  $$(sort $$(wildcard flow/$(3)*.tcl flow/scan_chains.tcl constraints/$(1)*.sdc)) $$(IHP_KIT) \
	  "THREADS=$$(THREADS_$(1))" "OPENROAD=$$(OPENROAD_VERSION)"

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	mkdir -p build/$(1)/logs
	DESIGN=$(1) openroad -exit -no_init -threads $$(THREADS_$(1)) \
	  -log build/$(1)/logs/$(2).log flow/$(3).tcl
	test -s $$@
endef

# EXTRACTION, ECO AND GDS
# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory. The SPEF's date is blanked, so
# that its content stamps the later stages. The ECO stage reads the routed
# block's parasitics and repairs what is left. The GDS is streamed from
# the final DEF.
define finish
build/$(1)/7_route.spef build/$(1)/7_route_slow.spef build/$(1)/7_route_typ.spef build/$(1)/7_route_fast.spef &: \
  build/$(1)/7_route.odb flow/extract.tcl flow/rc_corners.tcl
	DESIGN=$(1) CHECKPOINT=7_route openroad -exit -no_init -threads $$(THREADS_$(1)) \
	  -log build/$(1)/logs/7_extract.log flow/extract.tcl
	sed -i 's/^\*DATE .*/*DATE ""/' build/$(1)/7_route.spef
	test -s build/$(1)/7_route.spef
	test -s build/$(1)/7_route_slow.spef

build/$(1)/stamps/8_final: build/$(1)/7_route.odb build/$(1)/7_route.spef $$(STAGE_INPUTS_$(1)) FORCE
	@flow/stamp.sh $$@ build/$(1)/7_route.odb build/$(1)/7_route_slow.spef build/$(1)/7_route_typ.spef \
	  build/$(1)/7_route_fast.spef $$(STAGE_INPUTS_$(1)) flow/common.tcl \
	  flow/eco.tcl $$(sort $$(wildcard constraints/$(1)*.sdc)) $$(IHP_KIT) \
	  "THREADS=$$(THREADS_$(1))" "OPENROAD=$$(OPENROAD_VERSION)"

build/$(1)/8_final.odb build/$(1)/8_final.def &: build/$(1)/stamps/8_final
	DESIGN=$(1) openroad -exit -no_init -threads $$(THREADS_$(1)) \
	  -log build/$(1)/logs/8_eco.log flow/eco.tcl
	test -s build/$(1)/8_final.odb

build/$(1)/8_final.spef: build/$(1)/8_final.odb flow/extract.tcl flow/rc_corners.tcl flow/instance_pins.tcl
	DESIGN=$(1) CHECKPOINT=8_final openroad -exit -no_init -threads $$(THREADS_$(1)) \
	  -log build/$(1)/logs/8_extract.log flow/extract.tcl
	sed -i 's/^\*DATE .*/*DATE ""/' $$@
	test -s $$@

build/$(1)/8_final.gds: build/$(1)/8_final.def flow/gds.py $$(GDS_INPUTS_$(1)) \
  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map
	$$(KLAYOUT_PYTHON) flow/gds.py --design $(1) --def $$< --out $$@ \
	  $$(addprefix --lef ,$$(LEF_INPUTS_$(1))) $$(addprefix --gds ,$$(GDS_INPUTS_$(1))) \
	  >build/$(1)/logs/8_gds.log 2>&1 || { tail -n 20 build/$(1)/logs/8_gds.log; exit 1; }
	test -s $$@
endef

KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LEF_INPUTS_mbe_instant := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef
LEF_INPUTS_babbitt_mbe := $(LEF_INPUTS_mbe_instant) build/mbe_instant/views/mbe_instant.lef
GDS_INPUTS_mbe_instant := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
GDS_INPUTS_babbitt_mbe := $(GDS_INPUTS_mbe_instant) build/mbe_instant/8_final.gds

$(foreach design,mbe_instant babbitt_mbe,\
  $(eval $(call stage,$(design),2_floorplan,floorplan,1_synth.v))\
  $(eval $(call stage,$(design),3_pdn,pdn,2_floorplan.odb))\
  $(eval $(call stage,$(design),4_place,place,3_pdn.odb))\
  $(eval $(call stage,$(design),5_cts,cts,4_place.odb))\
  $(eval $(call stage,$(design),6_grt,grt,5_cts.odb))\
  $(eval $(call stage,$(design),7_route,route,6_grt.odb))\
  $(eval $(call finish,$(design))))

# INSTANCE VIEWS
# Each timing view is written in a session with its corner alone, since a
# view written with several corners loaded takes the slow clock-to-output.
# A session extracts at its corner, writes the model and the abstract, and
# a second session measures the arcs that flow/view_liberty.py writes into
# the model.
build/mbe_instant/stamps/views: build/mbe_instant/8_final.odb FORCE
	@flow/stamp.sh $@ build/mbe_instant/8_final.odb flow/common.tcl flow/rc_corners.tcl flow/view_liberty.py \
	  $(sort $(wildcard flow/view*.tcl constraints/mbe_instant*.sdc)) $(IHP_KIT) \
	  "OPENROAD=$(OPENROAD_VERSION)"

# $(1) corner
define instance_view
	DESIGN=mbe_instant CORNERS=$(1) openroad -exit -no_init \
	  -threads $(THREADS_mbe_instant) -log build/mbe_instant/logs/views_$(1).log flow/views.tcl
	$(PYTHON) flow/view_liberty.py build/mbe_instant/views/mbe_instant_$(1)_model.lib \
	  --clocks-out build/mbe_instant/views/mbe_instant_$(1)_clocks.tsv
	DESIGN=mbe_instant CORNERS=$(1) DATABASE=build/mbe_instant/8_final.odb \
	  SPEF=build/mbe_instant/views/mbe_instant_$(1).spef CLOCKS=build/mbe_instant/views/mbe_instant_$(1)_clocks.tsv \
	  RESULT=build/mbe_instant/views/mbe_instant_$(1)_arcs.tsv openroad -exit -no_init \
	  -threads $(THREADS_mbe_instant) -log build/mbe_instant/logs/view_arcs_$(1).log flow/view_arcs.tcl
	$(PYTHON) flow/view_liberty.py build/mbe_instant/views/mbe_instant_$(1)_model.lib \
	  --arcs build/mbe_instant/views/mbe_instant_$(1)_arcs.tsv --out build/mbe_instant/views/mbe_instant_$(1).lib \
	  | tee build/mbe_instant/logs/view_liberty_$(1).log
	test -s build/mbe_instant/views/mbe_instant.lef
	test -s build/mbe_instant/views/mbe_instant_$(1).lib
	test -s build/mbe_instant/views/mbe_instant_$(1)_clock.tcl
endef

build/mbe_instant/views/mbe_instant.lef build/mbe_instant/views/mbe_instant_slow.lib \
  build/mbe_instant/views/mbe_instant_slow_clock.tcl &: build/mbe_instant/stamps/views
	$(call instance_view,slow)

# Every session also writes the abstract, so the sessions run one by one.
build/mbe_instant/views/mbe_instant_fast.lib: | build/mbe_instant/views/mbe_instant_slow.lib
build/mbe_instant/views/mbe_instant_typ.lib: | build/mbe_instant/views/mbe_instant_fast.lib

build/mbe_instant/views/mbe_instant_%.lib build/mbe_instant/views/mbe_instant_%_clock.tcl: build/mbe_instant/stamps/views
	$(call instance_view,$*)

views: $(INSTANCE_VIEWS)

# CELL COUNTS AGAINST RECIPROCAL PRECISION
# Each run synthesizes both levels with a copy of the package in which only
# RECIP_BITS differs. The committed package is never changed.
RECIP_SWEEP := 14 16 18 20
.PRECIOUS: build/recip_bits/%/mbe_pkg.sv

build/recip_bits/%/mbe_pkg.sv: rtl/mbe_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int RECIP_BITS = )[0-9]+;/\1$*;/' $< >$@
	grep -q 'parameter int RECIP_BITS = $*;' $@

build/recip_bits/%/mbe_instant/reports/synth_stat.summary: build/recip_bits/%/mbe_pkg.sv $(RTL) $(wildcard rtl/ihp/*.sv) flow/synth.tcl
	mkdir -p build/recip_bits/$*/logs
	DESIGN=mbe_instant KIT=ihp-sg13g2 BUILD_DIR=build/recip_bits/$*/mbe_instant PACKAGE=$< CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TMPDIR=/tmp \
	  yosys -q -l build/recip_bits/$*/logs/mbe_instant.log -c flow/synth.tcl

build/recip_bits/%/babbitt_mbe/reports/synth_stat.summary: build/recip_bits/%/mbe_pkg.sv $(RTL) $(wildcard rtl/ihp/*.sv) flow/synth.tcl
	mkdir -p build/recip_bits/$*/logs
	DESIGN=babbitt_mbe KIT=ihp-sg13g2 BUILD_DIR=build/recip_bits/$*/babbitt_mbe PACKAGE=$< CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TMPDIR=/tmp \
	  yosys -q -l build/recip_bits/$*/logs/babbitt_mbe.log -c flow/synth.tcl

cell-counts: $(foreach bits,$(RECIP_SWEEP),build/recip_bits/$(bits)/mbe_instant/reports/synth_stat.summary build/recip_bits/$(bits)/babbitt_mbe/reports/synth_stat.summary)
	@printf '%-11s %15s %21s %10s\n' RECIP_BITS "instance cells" "instance area (um2)" "top cells"
	@for bits in $(RECIP_SWEEP); do \
	  instance=build/recip_bits/$$bits/mbe_instant/reports/synth_stat.summary; \
	  top=build/recip_bits/$$bits/babbitt_mbe/reports/synth_stat.summary; \
	  printf '%-11s %15s %21s %10s\n' $$bits \
	    "$$(awk '$$1 == "cells" {print $$2}' $$instance)" \
	    "$$(awk '$$1 == "area_um2" {printf "%.0f", $$2}' $$instance)" \
	    "$$(awk '$$1 == "cells" {print $$2}' $$top)"; \
	done

# LAYOUT PICTURES
# runs/route_instance.png and runs/route_top.png are copies of these. The
# top shows each instance as its abstract.
.PHONY: pictures
pictures: build/pictures/route_instance.png build/pictures/route_top.png

build/pictures/route_instance.png: build/mbe_instant/8_final.def flow/layout_image.py
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd png_file=$@ -r flow/layout_image.py

build/pictures/route_top.png: build/babbitt_mbe/8_final.def $(INSTANCE_VIEWS) flow/layout_image.py
	mkdir -p $(@D)
	klayout -zz -rd def_file=$< -rd png_file=$@ -rd lefs=build/mbe_instant/views/mbe_instant.lef \
	  -r flow/layout_image.py

# UNIT PICTURE
# The final instance's cells coloured by unit. The database is read as it
# stands and never rebuilt.
.PHONY: unit-image
unit-image: UNIT_DATABASE ?= build/mbe_instant/8_final.odb
unit-image:
	mkdir -p build/unit_image
	DATABASE=$(UNIT_DATABASE) CELLS=build/unit_image/cells.txt \
	  openroad -exit -no_init -threads 2 -log build/unit_image/unit_cells.log flow/unit_cells.tcl
	$(KLAYOUT_PYTHON) flow/unit_image.py build/unit_image/cells.txt \
	  build/unit_image/place_units.png build/unit_image/units.txt

include flow/handoff.mk

FORCE:
