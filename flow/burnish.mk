# threads of the judge's tools; a judge beside another run gets its share
JUDGE_THREADS ?= 12
vu_small_start := build/vu-small/results/ihp-sg13g2/vu/start
vu_start := build/vu-square/results/ihp-sg13g2/vu/start
vu_baseline := build/vu-square/results/ihp-sg13g2/vu/baseline_kit
vu_baseline_platform := build/vu-square/results/ihp-sg13g2/vu/baseline
vu_square := -D size=square -D work=build/vu-square

# finish exits 1 when no round passes every check; the verdict is then judged by its own suite
burnish = rm -rf $(2) && mkdir -p $(2) && \
  BURNISH_ODB=$(1)/6_final.odb BURNISH_SDC=$(1)/6_final.sdc BURNISH_OUT=$(2) \
  openroad -no_init -exit tcl/burnish_run.tcl >$(2)/../burnish.log 2>&1; \
  status=$$?; tail -n 5 $(2)/../burnish.log; [ $$status -le 1 ] && [ -s $(2)/final.odb ]

# the judge times with the block's own SDC, whose exceptions keep their comments, and not the flow's written copy
judge = VU_PERIODS=tests/cases/vu/flow/periods_$(6).tcl flow/judge/judge $(1) --start $(2)/6_final.odb \
  --start-gds $(2)/6_final.gds --final $(3)/final.odb --final-gds $(3)/final.gds --sdc tests/cases/vu/flow/vu.sdc \
  --signoff signoff/vu.toml $(4) --out $(5)

.PHONY: engine test vu-bench vu-bench-more vu-small-bench vu-small-early vu-small-burnish vu-small-verdict vu-small-judge vu-small-bars \
  vu-burnish vu-judge vu-judge-baseline vu-judge-baseline-platform vu release

engine:
	cargo build --release --locked --manifest-path engine/Cargo.toml --target-dir build/engine-target

test:
	bash tests/run_all.sh

# the bench on the vector unit and on its netlist drop, whose design description differs only by VU_DROP_LANE
vu-bench:
	python3 -c 'import json, sys; a, b = (json.load(open(f"tests/cases/vu/design{s}.json")) for s in ("", "_drop")); \
	  b.pop("defines"); b["bench"]["defines"].remove("VU_DROP_LANE=$(VU_DROP_LANE)"); \
	  sys.exit(0 if a == b else "design_drop.json differs from design.json by more than VU_DROP_LANE")'
	signoff run signoff/vu.toml --only design,bench --out build/signoff-vu-bench
	signoff run signoff/vu.toml -D drop=_drop --only design,bench --out build/signoff-vu-bench-drop
	$(MAKE) --no-print-directory vu-bench-more
	$(MAKE) --no-print-directory vu-small-bench

vu_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# signoff takes at most twelve runs of one bench and design.json lists twelve, so later runs are listed in
# more_runs.txt and run here, at full size and on the drop by vu-bench-more and reduced by vu-small-bench
vu_more_runs := tests/cases/vu/tb/more_runs.txt

# bench top, folder, defines
vu_tb_build = rm -rf $(2) && mkdir -p $(2) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL $(3) --x-initial unique --x-assign unique \
  -j 2 --top-module $(1) -Mdir $(2)/obj tests/cases/vu/rtl/vu_pkg.sv -y tests/cases/vu/rtl \
  tests/cases/vu/tb/vu_driver.sv tests/cases/vu/tb/$(1).sv \
  $(vu_sram)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(vu_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  >$(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }

# bench top, folder with runs.txt; a failed run sets failed and the loop goes on
vu_tb_runs = count=0; while read -r run; do count=$$((count + 1)); log=$(2)/run$$count.log; \
  $(2)/obj/V$(1) $$run >$$log 2>&1; \
  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "PASS  $(1) $$run"; \
  else echo "FAIL  $(1) $$run"; grep -m 3 '^ERROR' $$log; failed=1; fi; \
  done <$(2)/runs.txt; [ $$count -gt 0 ] || failed=1

# all runs, or only those of more_runs.txt, at the core period of design.json
vu_tb_list = python3 -c 'import json; d = json.load(open("tests/cases/vu/design.json")); \
  period = d["clocks"][0]["period_ns"]; more = [line for line in open("$(vu_more_runs)") if line.strip()]; \
  [print(run.strip(), f"+period_ns={period}") for run in $(1)]' >$(2)/runs.txt

vu_bench_more := build/vu-bench-more

vu-bench-more:
	$(call vu_tb_build,vu_tb,$(vu_bench_more)/full,)
	$(call vu_tb_build,vu_tb,$(vu_bench_more)/drop,-DVU_DROP_LANE=$(VU_DROP_LANE))
	$(call vu_tb_list,more,$(vu_bench_more)/full)
	cp $(vu_bench_more)/full/runs.txt $(vu_bench_more)/drop/runs.txt
	failed=0; $(call vu_tb_runs,vu_tb,$(vu_bench_more)/full); echo "on the drop:"; \
	  $(call vu_tb_runs,vu_tb,$(vu_bench_more)/drop); [ $$failed -eq 0 ]

vu_small_bench := build/vu-small-bench

# signoff takes only a bench whose design is vu itself, so the reduced configuration's bench runs the same list here
vu-small-bench:
	$(call vu_tb_build,vu_small_tb,$(vu_small_bench),)
	$(call vu_tb_list,d["bench"]["plusargs"] + more,$(vu_small_bench))
	failed=0; $(call vu_tb_runs,vu_small_tb,$(vu_small_bench)); [ $$failed -eq 0 ]

vu-small-early: vu-small-place
	signoff run signoff/vu.toml -D size=small -D work=build/vu-small \
	  --early build/vu-small/results/ihp-sg13g2/vu/start/2_floorplan.odb --out build/signoff-vu-small-early

vu-small-burnish: engine vu-small-start
	$(call burnish,$(vu_small_start),build/vu-small/burnish/out)

vu-small-verdict:
	grep -q '"kept_verdict": "pass"' build/vu-small/burnish/out/report.json

# CI leaves out the kit's DRC deck, which takes most of an hour on the reduced block; a release runs it
vu-small-judge:
	$(call judge,vu-small,$(vu_small_start),build/vu-small/burnish/out,-D size=small -D work=build/vu-small --threads $(JUDGE_THREADS) --skip-drc,build/vu-small/judge,small)

vu-small-bars:
	python3 flow/bars.py build/vu-small/judge/judge.json --not-run kit_drc

vu-burnish: engine vu-start
	$(call burnish,$(vu_start),build/vu-square/burnish/out)

vu-judge:
	$(call judge,vu,$(vu_start),build/vu-square/burnish/out,$(vu_square) --threads $(JUDGE_THREADS) --probe-check,build/vu-square/judge,square)

# a layout judged as the result, its database and GDS linked into a folder of their own
define as_final
mkdir -p $(2)
ln -sf $(CURDIR)/$(1)/6_final.odb $(2)/final.odb
ln -sf $(CURDIR)/$(1)/6_final.gds $(2)/final.gds
endef

# the via probe judges what a finishing tool left single, so the baseline only counts its vias
baseline_figures := vias,density,antenna_decks,signoff,timing,antenna,router,lvs,equivalence,kit_drc
vu-judge-baseline: vu-baseline
	$(call as_final,$(vu_baseline),build/vu-square/baseline-as-final)
	$(call judge,vu-baseline,$(vu_start),build/vu-square/baseline-as-final,$(vu_square) --threads $(JUDGE_THREADS) --only $(baseline_figures),build/vu-square/judge-baseline,square)

vu-judge-baseline-platform: vu-baseline-platform
	$(call as_final,$(vu_baseline_platform),build/vu-square/baseline-platform-as-final)
	$(call judge,vu-baseline-platform,$(vu_start),build/vu-square/baseline-platform-as-final,$(vu_square) --threads $(JUDGE_THREADS) --only $(baseline_figures),build/vu-square/judge-baseline-platform,square)

# The full-size runs share VU_ALL_CORES: placement takes them all, the start runs beside the two baselines, Burnish
# beside the baselines' judges, and Burnish's judge, with the via probe and its check, takes them all again.
VU_ALL_CORES ?= 15
vu_half = $(shell echo $$(( ($(VU_ALL_CORES) + 1) / 2 )))
vu_third = $(shell echo $$(( ($(VU_ALL_CORES) + 2) / 3 )))

vu:
	$(MAKE) VU_CORES=$(VU_ALL_CORES) vu-place
	$(MAKE) -j2 VU_CORES=$(vu_half) vu-start vu-baseline
	$(MAKE) -j3 JUDGE_THREADS=$(vu_third) vu-burnish vu-judge-baseline vu-judge-baseline-platform
	$(MAKE) JUDGE_THREADS=$(VU_ALL_CORES) vu-judge

# the netlist drop: the start, both baselines and Burnish, each judged against the dropped start
vu_drop_start := build/vu-drop/results/ihp-sg13g2/vu/start
vu_drop_results := build/vu-drop/results/ihp-sg13g2/vu
vu_drop_vars := -D size=square -D work=build/vu-drop -D drop=_drop

.PHONY: vu-drop-burnish vu-drop-judge vu-drop-judge-start vu-drop-judge-baseline vu-drop-judge-baseline-platform vu-drop

vu-drop-burnish: engine vu-drop-start
	$(call burnish,$(vu_drop_start),build/vu-drop/burnish/out)

vu-drop-judge:
	$(call judge,vu-drop,$(vu_drop_start),build/vu-drop/burnish/out,$(vu_drop_vars) --threads $(JUDGE_THREADS) --probe-check,build/vu-drop/judge,square)

# the start's own density, vias, antenna decks and LVS; its kit DRC figures come with the judges of the baselines
vu-drop-judge-start: vu-drop-start
	$(call as_final,$(vu_drop_start),build/vu-drop/start-as-final)
	$(call judge,vu-drop-start,$(vu_drop_start),build/vu-drop/start-as-final,$(vu_drop_vars) --threads $(JUDGE_THREADS) --only vias$(comma)density$(comma)antenna_decks$(comma)signoff$(comma)lvs,build/vu-drop/judge-start,square)

vu-drop-judge-baseline: vu-drop-baseline
	$(call as_final,$(vu_drop_results)/baseline_kit,build/vu-drop/baseline-as-final)
	$(call judge,vu-drop-baseline,$(vu_drop_start),build/vu-drop/baseline-as-final,$(vu_drop_vars) --threads $(JUDGE_THREADS) --only $(baseline_figures),build/vu-drop/judge-baseline,square)

vu-drop-judge-baseline-platform: vu-drop-baseline-platform
	$(call as_final,$(vu_drop_results)/baseline,build/vu-drop/baseline-platform-as-final)
	$(call judge,vu-drop-baseline-platform,$(vu_drop_start),build/vu-drop/baseline-platform-as-final,$(vu_drop_vars) --threads $(JUDGE_THREADS) --only $(baseline_figures),build/vu-drop/judge-baseline-platform,square)

vu-drop:
	$(MAKE) VU_CORES=$(VU_ALL_CORES) vu-drop-place
	$(MAKE) -j2 VU_CORES=$(vu_half) vu-drop-start vu-drop-baseline
	$(MAKE) -j3 JUDGE_THREADS=$(vu_third) vu-drop-burnish vu-drop-judge-baseline vu-drop-judge-baseline-platform
	$(MAKE) JUDGE_THREADS=$(VU_ALL_CORES) vu-drop-judge

release:
	bash flow/release.sh
