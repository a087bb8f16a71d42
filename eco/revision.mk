# REVISION SOURCES
# A later revision is revision A's sources with patches applied to a copy. After revision A
# changes, the patches are applied again, the copy is mended where a hunk is rejected, and the
# patches are written back from it. Each folder has a patch of its own, so that each can be
# rebased alone.
PATCHED_DIRS = rtl model tb

# The copy's folder and its patches.
define apply_patches
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(PATCHED_DIRS) $(1)/
	for patch in $(2); do \
		patch -p1 -d $(1) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $(1)/.patched
endef

# The copy's folder and its folder:patch pairs.
define write_patches
	test -f $(1)/.patched
	for pair in $(2); do \
		dir=$${pair%%:*}; patch=eco/$${pair#*:}.patch; rm -f $$patch.new; \
		for file in $$(cd $(1) && find $$dir -type f | sort); do \
			diff -u --label a/$$file --label b/$$file $$file $(1)/$$file >> $$patch.new; \
			test $$? -le 1 || exit 1; \
		done; \
		mv $$patch.new $$patch; \
	done
	touch $(1)/.patched
endef

# BENCH
# The sign-off bench takes twelve runs at most, so a revision's own run takes the place of the
# second resets run, which repeats the first from a random start state. The revision's own bench
# makes that run in the simulator, from a random start of its own. The arguments are the copy's
# folder, the design file to write and the added run.
SECOND_RESETS_RUN = +test=resets +verilator+rand+reset+2 +verilator+seed+7
RANDOM_RESETS_RUN = +test=resets $(RANDOM_START)

define revision_design
	jq --arg src $(patsubst $(CURDIR)/%,%,$(1))/ --arg dropped "$(SECOND_RESETS_RUN)" --arg added "$(3)" \
		'.files |= map($$src + .) | .bench.files |= map($$src + .) | .model = $$src + .model | .bench.plusargs |= map(select(. != $$dropped)) + [$$added]' \
		$(DESIGN_JSON) > $(2)
	test $$(jq '.bench.plusargs | length' $(2)) -le 12
endef

# Each run of a design file's list in the simulator, and the random-start resets run. The
# arguments are the design file and the folder for the logs.
bench_sources = $$(jq -r '.files[]' $(1)) sim/$(SRAM).sv sim/sky130_fd_sc_hd__sdlclkp_4.sv $$(jq -r '.bench.files[]' $(1))

define run_bench
	mkdir -p $(2)
	status=0; run=0; \
	while read -r arguments; do \
		run=$$((run + 1)); \
		$(SIMULATOR) --top $$(jq -r .bench.top $(1)) $(call bench_sources,$(1)) $$arguments \
			> $(2)/run$$run.log 2>&1; \
		exit_status=$$?; verdict=$$(tail -1 $(2)/run$$run.log); \
		echo "$$arguments: $$verdict, exit $$exit_status"; \
		test "$$verdict" = "BENCH PASS" -a $$exit_status -eq 0 || status=1; \
	done < <(jq -r '.bench.plusargs[]' $(1); echo "$(RANDOM_RESETS_RUN)"); \
	exit $$status
endef
