lsu_models := tests/cases/lsu/model/lsu_order.m tests/cases/lsu/model/lsu_forward.m tests/cases/lsu/model/lsu_link.m

.PHONY: model model-faults model-link

model: model-faults
	bash flow/model_check.sh build/model $(lsu_models)

model-faults:
	bash flow/model_check.sh build/model/faults --faults tests/cases/lsu/model/faults.tsv

# the link model with another bound on the clock ratio, by default none, which the RTL does not meet
LINK_RUN_LIMIT ?= 0

model-link:
	mkdir -p build/model/link
	sed 's/^  RUN_LIMIT: 2;$$/  RUN_LIMIT: $(LINK_RUN_LIMIT);/' tests/cases/lsu/model/lsu_link.m \
	  >build/model/link/lsu_link_$(LINK_RUN_LIMIT).m
	grep -q '^  RUN_LIMIT: $(LINK_RUN_LIMIT);$$' build/model/link/lsu_link_$(LINK_RUN_LIMIT).m
	bash flow/model_check.sh build/model/link build/model/link/lsu_link_$(LINK_RUN_LIMIT).m

# cores and work folder of the flow runs, neither part of a stage's stamp
LSU_CORES ?= 3
LSU_WORK ?= build/lsu
lsu_config := tests/cases/lsu/flow/config.mk
lsu_vu_flow := $(addprefix tests/cases/vu/flow/,rc.tcl tracks.tcl fastroute.tcl pre_global_route.tcl)
lsu_run = flow/orfs_run.sh $(LSU_WORK) $(lsu_config) $(1) $(LSU_CORES) -- \
  tests/cases/lsu/rtl tests/cases/lsu/flow $(lsu_vu_flow)

comma := ,
lsu_results := $(LSU_WORK)/results/ihp-sg13g2/lsu
lsu_start := $(lsu_results)/start

# the baseline takes the kit's fill rules, on the routing of a first baseline that takes the platform's, as the vector
# unit's does; the fill rules are the kit's and not the block's
.PHONY: lsu lsu-place lsu-start lsu-baseline-platform lsu-baseline lsu-burnish lsu-judge lsu-judge-start \
  lsu-judge-baseline lsu-judge-baseline-platform

lsu-place:
	$(call lsu_run,place)

lsu-start: lsu-place
	$(call lsu_run,start)

lsu-baseline-platform: lsu-place
	$(call lsu_run,baseline)

lsu-baseline: lsu-baseline-platform
	flow/orfs_run.sh $(LSU_WORK) $(lsu_config) refill $(LSU_CORES) +USE_FILL=1 +FILL_CONFIG=$(vu_fill_config) -- \
	  tests/cases/lsu/rtl tests/cases/lsu/flow $(lsu_vu_flow) -- $(vu_fill)

lsu-burnish: engine lsu-start
	$(call burnish,$(lsu_start),$(LSU_WORK)/burnish/out)

lsu_judge = flow/judge/judge $(1) --start $(lsu_start)/6_final.odb --start-gds $(lsu_start)/6_final.gds \
  --final $(2)/final.odb --final-gds $(2)/final.gds --sdc tests/cases/lsu/flow/lsu.sdc --signoff signoff/lsu.toml \
  -D work=$(LSU_WORK) --threads $(JUDGE_THREADS) $(3) --out $(4)

lsu-judge:
	$(call lsu_judge,lsu,$(LSU_WORK)/burnish/out,--probe-check,$(LSU_WORK)/judge)

# the start's own figures, with the start given as the result; signoff's lvs check judges the start itself
lsu-judge-start: lsu-start
	$(call as_final,$(lsu_start),$(LSU_WORK)/start-as-final)
	$(call lsu_judge,lsu-start,$(LSU_WORK)/start-as-final,--only vias$(comma)density$(comma)antenna_decks$(comma)kit_drc,$(LSU_WORK)/judge-start)

lsu-judge-baseline: lsu-baseline
	$(call as_final,$(lsu_results)/baseline_kit,$(LSU_WORK)/baseline-as-final)
	$(call lsu_judge,lsu-baseline,$(LSU_WORK)/baseline-as-final,--only $(baseline_figures),$(LSU_WORK)/judge-baseline)

lsu-judge-baseline-platform: lsu-baseline-platform
	$(call as_final,$(lsu_results)/baseline,$(LSU_WORK)/baseline-platform-as-final)
	$(call lsu_judge,lsu-baseline-platform,$(LSU_WORK)/baseline-platform-as-final,--only $(baseline_figures),$(LSU_WORK)/judge-baseline-platform)

# the whole block: the start beside both baselines, then Burnish beside the judges of the start and the baselines,
# then Burnish's judge
lsu:
	$(MAKE) lsu-place
	$(MAKE) -j2 lsu-start lsu-baseline
	$(MAKE) -j4 lsu-burnish lsu-judge-start lsu-judge-baseline lsu-judge-baseline-platform
	$(MAKE) lsu-judge
