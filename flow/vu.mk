# cores of the flow runs; a run beside another gets its share, and the cores are not part of a stage's stamp
VU_CORES ?= 10
VU_SMALL_CORES ?= 12
vu_config := tests/cases/vu/flow/config.mk
vu_flow_files := $(filter-out $(wildcard tests/cases/vu/flow/periods_*.tcl),$(wildcard tests/cases/vu/flow/*))
vu_fill := tests/cases/vu/fill
vu_fill_config := $(CURDIR)/$(vu_fill)/fill.json
vu_run = flow/orfs_run.sh $(1) $(vu_config) $(2) $(3) VU_SIZE=$(4) $(5) -- \
  tests/cases/vu/rtl $(vu_flow_files) tests/cases/vu/flow/periods_$(4).tcl $(6)

# the square floorplan is the vector unit's full-size block; its baseline takes the kit's fill rules, on the routing of a
# first baseline that takes the platform's
.PHONY: vu-place vu-start vu-baseline vu-baseline-platform vu-m-place vu-m-start vu-m-baseline \
  vu-small-place vu-small-start vu-small-baseline vu-drop-place vu-drop-start vu-drop-baseline-platform vu-drop-baseline

vu-place:
	$(call vu_run,build/vu-square,place,$(VU_CORES),square)

vu-start: vu-place
	$(call vu_run,build/vu-square,start,$(VU_CORES),square)

vu-baseline-platform: vu-place
	$(call vu_run,build/vu-square,baseline,$(VU_CORES),square)

vu-baseline: vu-baseline-platform
	$(call vu_run,build/vu-square,refill,$(VU_CORES),square,+USE_FILL=1 +FILL_CONFIG=$(vu_fill_config),-- $(vu_fill))

# run M, the first frozen full-size start, on the long floorplan
vu-m-place:
	$(call vu_run,build/vu,place,$(VU_CORES),full)

vu-m-start: vu-m-place
	$(call vu_run,build/vu,start,$(VU_CORES),full)

vu-m-baseline: vu-m-place
	$(call vu_run,build/vu,baseline,$(VU_CORES),full)

vu-small-place:
	$(call vu_run,build/vu-small,place,$(VU_SMALL_CORES),small)

vu-small-start: vu-small-place
	$(call vu_run,build/vu-small,start,$(VU_SMALL_CORES),small)

vu-small-baseline: vu-small-place
	$(call vu_run,build/vu-small,baseline,$(VU_SMALL_CORES),small)

# the netlist drop: the square floorplan with lane VU_DROP_LANE's multiply-add signed and saturating, built from
# synthesis in a work folder of its own, with the die and core of run P
VU_DROP_LANE := 3
vu_drop := VU_DROP_LANE=$(VU_DROP_LANE)

vu-drop-place:
	$(call vu_run,build/vu-drop,place,$(VU_CORES),square,$(vu_drop))

vu-drop-start: vu-drop-place
	$(call vu_run,build/vu-drop,start,$(VU_CORES),square,$(vu_drop))

vu-drop-baseline-platform: vu-drop-place
	$(call vu_run,build/vu-drop,baseline,$(VU_CORES),square,$(vu_drop))

vu-drop-baseline: vu-drop-baseline-platform
	$(call vu_run,build/vu-drop,refill,$(VU_CORES),square,$(vu_drop) +USE_FILL=1 +FILL_CONFIG=$(vu_fill_config),-- $(vu_fill))

# the reduced block with the netlist drop, on the reduced die, and the reduced block's plan replayed on it
VU_SMALL_DROP_CORES ?= 3
vu_small_drop = flow/orfs_run.sh build/vu-small-drop tests/cases/vu/drop/small.mk $(1) $(VU_SMALL_DROP_CORES) VU_SIZE=small -- \
  tests/cases/vu/rtl $(vu_flow_files) tests/cases/vu/flow/periods_small.tcl tests/cases/vu/drop

.PHONY: vu-small-drop-place vu-small-drop-start vu-small-drop-replay

vu-small-drop-place:
	$(call vu_small_drop,place)

vu-small-drop-start: vu-small-drop-place
	$(call vu_small_drop,start)

vu-small-drop-replay:
	BURNISH_ROOT=$(CURDIR) BURNISH_DROP_ODB=build/vu-small-drop/results/ihp-sg13g2/vu/start/6_final.odb \
	  BURNISH_PLAN=build/vu-small/burnish/out BURNISH_REPLAY_OUT=build/vu-small-drop/replay \
	  openroad -no_init -no_splash -exit tests/tcl/replay_drop.tcl
