# cores of the flow runs; a run beside another gets its share, and the cores are not part of a stage's stamp
VU_CORES ?= 10
VU_SMALL_CORES ?= 12
vu_config := tests/cases/vu/flow/config.mk
vu_flow_files := $(filter-out %/periods_full.tcl %/periods_small.tcl,$(wildcard tests/cases/vu/flow/*))
vu_run = flow/orfs_run.sh $(1) $(vu_config) $(2) $(3) VU_SIZE=$(4) -- \
  tests/cases/vu/rtl $(vu_flow_files) tests/cases/vu/flow/periods_$(4).tcl

.PHONY: vu-place vu-start vu-baseline vu-small-place vu-small-start vu-small-baseline

vu-place:
	$(call vu_run,build/vu,place,$(VU_CORES),full)

vu-start: vu-place
	$(call vu_run,build/vu,start,$(VU_CORES),full)

vu-baseline: vu-place
	$(call vu_run,build/vu,baseline,$(VU_CORES),full)

vu-small-place:
	$(call vu_run,build/vu-small,place,$(VU_SMALL_CORES),small)

vu-small-start: vu-small-place
	$(call vu_run,build/vu-small,start,$(VU_SMALL_CORES),small)

vu-small-baseline: vu-small-place
	$(call vu_run,build/vu-small,baseline,$(VU_SMALL_CORES),small)
