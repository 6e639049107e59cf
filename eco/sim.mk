# ==============================================================================
# sim.mk
# Release 3.1: cases, bench runs and port traces
# ==============================================================================

ECO_CASES     := $(ECO_TREE)/tests/cases
ECO_BENCH     := $(ECO_TREE)/tests/xcheck/bench.f
ECO_SIM_OUT   := build/tb/eco_3_1
ECO_CASES_OK  := $(ECO_TREE)_cases.done
ECO_TRACE_OUT := $(TRACE_OUT)/eco_3_1

# eco_runs DESIGN: the bench runs of a design description, one a line
eco_runs = python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" $(1)

# eco_run_name ARGS: a run's name from its plusargs
eco_run_name = $$(echo "$(1)" | tr -d '+' | tr ' =' ',_')

# eco_case_names ARGS: the cases that a run reads, in order
eco_case_names = first=$$(echo "$(1)" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	seed=$$(echo "$(1)" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	second=$$(echo "$(1)" | sed -n 's/.*+then=\([^ ]*\).*/\1/p'); \
	names="$${first:-smoke}$${seed:+_$$seed} $$second"

# eco_ones FILE: decisions of an expected file with bit 34 of beat 1 at 1
eco_ones = python3 -c 'import sys; print(sum(1 for line in open(sys.argv[1]) \
	if not line.startswith("//") and int(line, 16) >> 98 & 1))' $(1)

# eco_flip FILE,LINE,BIT: one bit of a decision line inverted, bit 64 + N
# being bit N of beat 1 and bit 128 + N bit N of the kind
eco_flip = python3 -c 'import sys; path, line, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]); \
	lines = open(path).read().splitlines(); lines[line - 1] = "%036x" % (int(lines[line - 1], 16) ^ 1 << bit); \
	open(path, "w").write("\n".join(lines) + "\n")' $(1) $(2) $(3)

.PHONY: eco-cases eco-expected-diff eco-expected-diff-bad eco-bench eco-bench-bad eco-bench-on-3-0 \
    eco-port-trace eco-port-trace-bad

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The copy's generator rewrites every case in the copy. The input files of
# release 3.0's cases must come out byte for byte as the checkout holds them,
# so that only the expected decisions change. A new copy holds release 3.0's
# expected files again, so the cases follow the copy's design.json as well as
# the hash of their inputs.
eco-cases: $(ECO_CASES_OK)

$(ECO_TREE)_cases.hash: $(ECO_TREE)/design.json FORCE
	$(call hash,$@,$(ECO_TREE)/tests/gen_cases.py $(ECO_TREE)/model/ibiza_model.py $(wildcard tests/cases/*.hex))

$(ECO_CASES_OK): $(ECO_TREE)_cases.hash $(ECO_TREE)/design.json
	@echo "eco: release 3.1 cases"
	@mkdir -p $(ECO_SIM_OUT)
	@rm -f $@
	@python3 $(ECO_TREE)/tests/gen_cases.py > $(ECO_SIM_OUT)/gen_cases.log 2>&1 \
	    || { tail -n 20 $(ECO_SIM_OUT)/gen_cases.log; exit 1; }
	@cat $(ECO_SIM_OUT)/gen_cases.log
	@status=0; for file in $(wildcard tests/cases/*.in.hex); do \
	    cmp -s $$file $(ECO_CASES)/$${file##*/} || { echo "eco-cases: $${file##*/} differs from the checkout's"; status=1; }; \
	  done; exit $$status
	@echo "eco-cases: $(words $(wildcard tests/cases/*.in.hex)) input files equal to the checkout's"
	@touch $@

# ------------------------------------------------------------------------------
# Expected decisions against release 3.0
# ------------------------------------------------------------------------------

ECO_PLANTED := $(ECO_SIM_OUT)/planted

eco-expected-diff: $(ECO_CASES_OK)
	python3 eco/expected_diff.py --base tests/cases --eco $(ECO_CASES)

# Bit 35 of beat 1 in smoke's second decision, bit 34 of beat 0 (a tag bit)
# in output's first, and compare 1 on the compare case's unconfigured event
eco-expected-diff-bad: $(ECO_CASES_OK)
	@rm -rf $(ECO_PLANTED) && mkdir -p $(ECO_PLANTED)
	@cp $(ECO_CASES)/*.hex $(ECO_PLANTED)/
	@$(call eco_flip,$(ECO_PLANTED)/smoke.exp.hex,3,99)
	@$(call eco_flip,$(ECO_PLANTED)/output.exp.hex,2,34)
	@$(call eco_flip,$(ECO_PLANTED)/compare.exp.hex,2,98)
	@! python3 eco/expected_diff.py --base tests/cases --eco $(ECO_PLANTED) > $(ECO_PLANTED)/report.txt \
	    || { cat $(ECO_PLANTED)/report.txt; echo "eco-expected-diff-bad: FAIL, the planted files passed"; exit 1; }
	@grep "^FAIL: " $(ECO_PLANTED)/report.txt
	@grep -q "^FAIL: smoke.exp.hex line 3: beat 1 bit 35 not as in release 3.0$$" $(ECO_PLANTED)/report.txt \
	  && grep -q "^FAIL: output.exp.hex line 2: beat 0 bit 34 not as in release 3.0$$" $(ECO_PLANTED)/report.txt \
	  && grep -q "^FAIL: compare.exp.hex line 2: compare 1 on an unconfigured event$$" $(ECO_PLANTED)/report.txt \
	  || { echo "eco-expected-diff-bad: FAIL, a planted bit was not reported"; exit 1; }
	@echo "eco-expected-diff-bad: pass (the comparison failed on each planted bit)"

# ------------------------------------------------------------------------------
# Bench runs of release 3.1
# ------------------------------------------------------------------------------

# Every run of the copy's design.json, on the copy's RTL, must pass and read
# its cases from the copy.
eco-bench: $(ECO_CASES_OK)
	@rm -rf $(ECO_SIM_OUT)/bench && mkdir -p $(ECO_SIM_OUT)/bench
	@$(call eco_runs,$(ECO_TREE)/design.json) | \
	  { status=0; runs=0; while read -r args; do \
	      runs=$$((runs + 1)); \
	      log=$(ECO_SIM_OUT)/bench/$(call eco_run_name,$$args).log; \
	      $(SIM) -f $(ECO_BENCH) --top $(SIM_TOP) $$args $(SIM_PERIOD) > $$log 2>&1; \
	      if $(call bench_passes,$$log) && grep -q "^case files " $$log \
	          && ! grep "^case files " $$log | grep -v -q "^case files $(ECO_CASES)/[^ ]*, $(ECO_CASES)/"; then \
	        echo "  $$args: pass, $$(grep '^decisions' $$log)"; \
	      else \
	        grep -m 5 "BENCH\|^case files\|rror" $$log; echo "  $$args: FAIL"; status=1; \
	      fi; \
	    done; \
	    test $$runs -ge 1 -a $$runs -le 12 || { echo "  $$runs runs, sign-off takes 1 to 12"; status=1; }; \
	    test $$status -eq 0 && echo "eco-bench: pass, $$runs runs" || { echo "eco-bench: FAIL"; exit 1; }; }

# The late mark on the compare case's first decision, which is presented at
# its release cycle, and a second case that does not exist must fail the bench.
ECO_BENCH_BAD := $(ECO_SIM_OUT)/bench_bad

eco-bench-bad: $(ECO_CASES_OK)
	@rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)
	@cp $(ECO_CASES)/compare.exp.hex $(ECO_BENCH_BAD)/compare_late.exp.hex
	@$(call eco_flip,$(ECO_BENCH_BAD)/compare_late.exp.hex,2,133)
	@! $(SIM) -f $(ECO_BENCH) --top $(SIM_TOP) +test=compare +expected=$(ECO_BENCH_BAD)/compare_late.exp.hex $(SIM_PERIOD) \
	    > $(ECO_BENCH_BAD)/late.log 2>&1 || { echo "eco-bench-bad: FAIL, the late mark passed"; exit 1; }
	@grep -m 1 "^BENCH FAIL: .*decision 0 presented at its release cycle .*expects it late" $(ECO_BENCH_BAD)/late.log \
	    || { tail -n 5 $(ECO_BENCH_BAD)/late.log; echo "eco-bench-bad: FAIL, not failed on the late mark"; exit 1; }
	@! $(SIM) -f $(ECO_BENCH) --top $(SIM_TOP) +test=smoke +then=missing $(SIM_PERIOD) \
	    > $(ECO_BENCH_BAD)/missing.log 2>&1 || { echo "eco-bench-bad: FAIL, a missing second case passed"; exit 1; }
	@grep -m 1 "^BENCH FAIL: no readable case .*missing.in.hex" $(ECO_BENCH_BAD)/missing.log \
	    || { tail -n 5 $(ECO_BENCH_BAD)/missing.log; echo "eco-bench-bad: FAIL, not failed on the missing case"; exit 1; }
	@echo "eco-bench-bad: pass (the bench failed on the late mark and on the missing case)"

# ------------------------------------------------------------------------------
# Bench runs of release 3.1 on release 3.0's RTL
# ------------------------------------------------------------------------------

# Release 3.0 leaves bit 34 at 0, so a run must fail where its cases hold a
# decision of compare 1, with no mismatch but bit 34 of beat 1, and pass
# where they hold none.
ECO_ON_3_0 := $(ECO_SIM_OUT)/on_3_0

eco-bench-on-3-0: $(ECO_CASES_OK)
	@rm -rf $(ECO_ON_3_0) && mkdir -p $(ECO_ON_3_0)
	@sed -e 's|^-I $(ECO_TREE)/rtl$$|-I rtl|' -e 's|^-f $(ECO_TREE)/rtl/files.f$$|-f rtl/files.f|' \
	    -e 's|^$(ECO_TREE)/rtl/|rtl/|' $(ECO_BENCH) > $(ECO_ON_3_0)/bench.f
	@! grep -q "$(ECO_TREE)/rtl" $(ECO_ON_3_0)/bench.f && grep -q "^$(ECO_TREE)/tb/ibiza_gnn_tb.sv$$" $(ECO_ON_3_0)/bench.f \
	    || { echo "eco-bench-on-3-0: FAIL, the list does not pair release 3.0's RTL with release 3.1's bench"; exit 1; }
	@$(call eco_runs,$(ECO_TREE)/design.json) | \
	  { status=0; failed=0; while read -r args; do \
	      log=$(ECO_ON_3_0)/$(call eco_run_name,$$args).log; \
	      $(call eco_case_names,$$args); ones=0; \
	      for case_name in $$names; do \
	        count=$$($(call eco_ones,$(ECO_CASES)/$$case_name.exp.hex)) || { echo "  $$args: no case $$case_name"; status=1; count=0; }; \
	        ones=$$((ones + count)); \
	      done; \
	      $(SIM) -f $(ECO_ON_3_0)/bench.f --top $(SIM_TOP) $$args $(SIM_PERIOD) > $$log 2>&1; \
	      others=0; decisions=""; \
	      while read -r index got want; do \
	        if (( ((0x$$got ^ 0x$$want) & 0xFFFFFFFFFFFF) == 1 << 34 )); then \
	          decisions="$$decisions $$index"; else others=$$((others + 1)); fi; \
	      done < <(grep "^BENCH FAIL: cycle " $$log | sed -n 's/.* decision \([0-9]*\) beat 1 is \([0-9a-f]*\), expected \([0-9a-f]*\) in bits 47:0$$/\1 \2 \3/p'); \
	      mismatches=$$(grep -c "^BENCH FAIL: cycle " $$log); \
	      failing=$$(echo $$decisions | tr ' ' '\n' | sort -un | paste -s -d ' '); \
	      distinct=$$(echo $$failing | wc -w); \
	      if [ $$ones -eq 0 ]; then \
	        $(call bench_passes,$$log) && echo "  $$args: pass, no decision of compare 1" \
	          || { grep -m 3 "BENCH" $$log; echo "  $$args: FAIL, no decision of compare 1 and still failed"; status=1; }; \
	      elif ! $(call bench_passes,$$log) && [ $$distinct -gt 0 ] && [ $$others -eq 0 ] \
	          && [ $$mismatches -eq $$(echo $$decisions | wc -w) ]; then \
	        failed=$$((failed + 1)); \
	        echo "  $$args: fails, bit 34 of beat 1 is 0 where $$ones decisions compare 1, first in decisions $$(echo $$failing | cut -d ' ' -f 1-4)"; \
	      else \
	        grep -m 3 "BENCH" $$log; echo "  $$args: FAIL, expected a failure on bit 34 alone"; status=1; \
	      fi; \
	    done; \
	    test $$status -eq 0 && echo "eco-bench-on-3-0: pass ($$failed runs failed on release 3.0, each on bit 34 alone)" \
	      || { echo "eco-bench-on-3-0: FAIL"; exit 1; }; }

# ------------------------------------------------------------------------------
# Port traces of release 3.0 against release 3.1
# ------------------------------------------------------------------------------

# Each release runs its own bench and cases, 3.0 from the checkout and 3.1
# from the copy, over the runs of the checkout's design.json. With bit 34 of
# beat 1 cleared the traces must be equal on every cycle, and in release 3.1
# that bit must equal the model's compare in every decision. The runs that
# only the copy lists are traced in release 3.1 alone, for the compare bit.
ECO_MASK      := python3 eco/trace_mask.py
ECO_DECISIONS := python3 eco/trace_decisions.py --model $(ECO_TREE)/model

# eco_trace_decisions ARGS,TRACE: the compare check of a release 3.1 trace
eco_trace_decisions = $(call eco_case_names,$(1)); \
	$(ECO_DECISIONS) --run "  $(1)" $$(for case_name in $$names; do echo "--case $(ECO_CASES)/$$case_name.in.hex"; done) $(2)

eco-port-trace: $(ECO_CASES_OK)
	@rm -rf $(ECO_TRACE_OUT) && mkdir -p $(ECO_TRACE_OUT)/runs
	@$(call trace_list,.,$(ECO_TRACE_OUT)/release_3_0)
	@$(call trace_list,$(ECO_TREE),$(ECO_TRACE_OUT)/release_3_1)
	@$(call eco_runs,design.json) > $(ECO_TRACE_OUT)/runs_3_0.txt
	@$(call eco_runs,$(ECO_TREE)/design.json) > $(ECO_TRACE_OUT)/runs_3_1.txt
	@{ status=0; runs=0; while read -r args; do \
	      runs=$$((runs + 1)); \
	      name=$(ECO_TRACE_OUT)/runs/$(call eco_run_name,$$args); \
	      for release in release_3_0 release_3_1; do \
	        $(call trace_run,$(ECO_TRACE_OUT)/$$release/bench.f,$$args,$$name.$$release); \
	        if [ $$? -ne 0 ] || ! grep -q "^BENCH PASS$$" $$name.$$release.log; then \
	          grep -m 3 "BENCH\|rror" $$name.$$release.log; \
	          echo "  $$args: $$release did not pass the bench"; status=1; \
	        fi; \
	        $(ECO_MASK) $$name.$$release.trace --out $$name.$$release.masked > $$name.$$release.mask.log || status=1; \
	      done; \
	      if $(TRACE_COMPARE) --run "  $$args" --labels 3.0 3.1 $$name.release_3_0.masked $$name.release_3_1.masked; then \
	        rm -f $$name.release_3_0.masked $$name.release_3_1.masked; \
	      else \
	        status=1; \
	      fi; \
	      $(call eco_trace_decisions,$$args,$$name.release_3_1.trace) || status=1; \
	    done < $(ECO_TRACE_OUT)/runs_3_0.txt; \
	    test $$runs -gt 0 || { echo "  design.json lists no bench runs"; status=1; }; \
	    while read -r args; do \
	      name=$(ECO_TRACE_OUT)/runs/$(call eco_run_name,$$args); \
	      $(call trace_run,$(ECO_TRACE_OUT)/release_3_1/bench.f,$$args,$$name.release_3_1); \
	      if [ $$? -ne 0 ] || ! grep -q "^BENCH PASS$$" $$name.release_3_1.log; then \
	        grep -m 3 "BENCH\|rror" $$name.release_3_1.log; \
	        echo "  $$args: release_3_1 did not pass the bench"; status=1; \
	      fi; \
	      $(call eco_trace_decisions,$$args,$$name.release_3_1.trace) || status=1; \
	    done < <(grep -v -x -F -f $(ECO_TRACE_OUT)/runs_3_0.txt $(ECO_TRACE_OUT)/runs_3_1.txt); \
	    test $$status -eq 0 && echo "eco-port-trace: pass ($$runs runs)" || { echo "eco-port-trace: FAIL"; exit 1; }; }

# Three bad cases on the smoke run: the unmasked traces must differ, in bit 34
# of m_axis_tdata alone; the masked ones must still differ where bit 35 of a
# beat 1 is flipped; and the release 3.0 trace must fail the compare check.
ECO_TRACE_BAD := $(ECO_TRACE_OUT)_bad

eco-port-trace-bad: $(ECO_CASES_OK)
	@rm -rf $(ECO_TRACE_BAD) && mkdir -p $(ECO_TRACE_BAD)
	@$(call trace_list,.,$(ECO_TRACE_BAD)/release_3_0)
	@$(call trace_list,$(ECO_TREE),$(ECO_TRACE_BAD)/release_3_1)
	@for release in release_3_0 release_3_1; do \
	    $(call trace_run,$(ECO_TRACE_BAD)/$$release/bench.f,+test=smoke,$(ECO_TRACE_BAD)/smoke.$$release) \
	      && grep -q "^BENCH PASS$$" $(ECO_TRACE_BAD)/smoke.$$release.log \
	      || { tail -n 5 $(ECO_TRACE_BAD)/smoke.$$release.log; echo "eco-port-trace-bad: FAIL, smoke run of $$release"; exit 1; }; \
	  done
	@$(TRACE_COMPARE) --run smoke --labels 3.0 3.1 --shown 1000000 $(ECO_TRACE_BAD)/smoke.release_3_0.trace \
	    $(ECO_TRACE_BAD)/smoke.release_3_1.trace > $(ECO_TRACE_BAD)/unmasked.log; status=$$?; \
	  others=0; cycles=0; \
	  while read -r _ _ _ port _ first _ second; do \
	    cycles=$$((cycles + 1)); \
	    [ "$$port" = m_axis_tdata ] && (( (0x$$first ^ 0x$$second) == 1 << 34 )) || others=$$((others + 1)); \
	  done < <(grep "^smoke: cycle " $(ECO_TRACE_BAD)/unmasked.log); \
	  if [ $$status -eq 1 ] && [ $$cycles -gt 0 ] && [ $$others -eq 0 ]; then \
	    echo "  unmasked: $$(grep -m 1 ': cycle ' $(ECO_TRACE_BAD)/unmasked.log), $$cycles cycles differ, each in bit 34 of m_axis_tdata alone"; \
	  else \
	    tail -n 5 $(ECO_TRACE_BAD)/unmasked.log; echo "eco-port-trace-bad: FAIL, the unmasked traces did not differ in bit 34 alone"; exit 1; \
	  fi
	@awk '!/^#/ && !done && $$12 == "1" && $$15 == "1" { \
	    digit = index("0123456789abcdef", substr($$14, 8, 1)) - 1; digit = digit >= 8 ? digit - 8 : digit + 8; \
	    $$14 = substr($$14, 1, 7) substr("0123456789abcdef", digit + 1, 1) substr($$14, 9); \
	    done = 1; print $$1 > "$(ECO_TRACE_BAD)/flipped_edge.txt" } { print } END { exit !done }' \
	    $(ECO_TRACE_BAD)/smoke.release_3_1.trace > $(ECO_TRACE_BAD)/smoke_flipped.trace \
	  || { echo "eco-port-trace-bad: FAIL, no beat 1 to flip"; exit 1; }
	@$(ECO_MASK) $(ECO_TRACE_BAD)/smoke.release_3_0.trace --out $(ECO_TRACE_BAD)/smoke.release_3_0.masked > /dev/null
	@$(ECO_MASK) $(ECO_TRACE_BAD)/smoke_flipped.trace --out $(ECO_TRACE_BAD)/smoke_flipped.masked > /dev/null
	@edge=$$(cat $(ECO_TRACE_BAD)/flipped_edge.txt); \
	  $(TRACE_COMPARE) --run smoke --labels 3.0 flipped $(ECO_TRACE_BAD)/smoke.release_3_0.masked \
	    $(ECO_TRACE_BAD)/smoke_flipped.masked > $(ECO_TRACE_BAD)/flipped.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^smoke: cycle $$edge: m_axis_tdata " $(ECO_TRACE_BAD)/flipped.log \
	      && grep -q "^smoke: differing cycles: 1$$" $(ECO_TRACE_BAD)/flipped.log; then \
	    echo "  masked, bit 35 flipped: $$(grep -m 1 ': cycle ' $(ECO_TRACE_BAD)/flipped.log)"; \
	  else \
	    cat $(ECO_TRACE_BAD)/flipped.log; echo "eco-port-trace-bad: FAIL, the flipped bit 35 was masked"; exit 1; \
	  fi
	@$(ECO_DECISIONS) --run smoke --case $(ECO_CASES)/smoke.in.hex $(ECO_TRACE_BAD)/smoke.release_3_0.trace \
	    > $(ECO_TRACE_BAD)/decisions_3_0.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^smoke: decision [0-9]* (line [0-9]*): bit 34 of beat 1 is 0, the model's compare is 1$$" \
	      $(ECO_TRACE_BAD)/decisions_3_0.log; then \
	    echo "  release 3.0 against the model: $$(grep -m 1 ': decision ' $(ECO_TRACE_BAD)/decisions_3_0.log)"; \
	  else \
	    cat $(ECO_TRACE_BAD)/decisions_3_0.log; echo "eco-port-trace-bad: FAIL, release 3.0 passed the compare check"; exit 1; \
	  fi
	@echo "eco-port-trace-bad: pass (unmasked traces, a flipped bit 35 and release 3.0's compare bit were each found)"
