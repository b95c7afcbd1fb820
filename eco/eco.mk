# ----------------------------------------------------------------------------
# eco.mk
# Release 2.1 sources, synthesis and sign-off
# ----------------------------------------------------------------------------

.PHONY: eco-sources eco-sources-current eco-inputs eco-synth eco-signoff eco-bench-signoff eco-functional

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_SOURCES    := build/eco/src
ECO_PATCHES    := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_INPUT_HASH := build/eco/inputs.sha256
ECO_CASES_LOG  := build/eco/cases.log

eco-sources: $(ECO_SOURCES)/design.json

# The hash file is rewritten only when the content of an input changes, so
# that the copy keeps its dates and the patched synthesis is not run again.
ECO_HASH = find rtl tb model design.json eco/eco.mk $(ECO_PATCHES) -type f ! -path '*/__pycache__/*' | \
           sort | xargs sha256sum | sha256sum | cut -d' ' -f1

$(ECO_INPUT_HASH): eco-inputs
	@mkdir -p $(dir $@)
	@hash=$$($(ECO_HASH)) || exit 1; \
	[ "$$(cat $@ 2> /dev/null)" = "$$hash" ] || echo "$$hash" > $@

# Two makes that both rebuild the copy would patch each other's files, so
# steps that may run side by side only check that the copy is current.
eco-sources-current:
	@hash=$$($(ECO_HASH)) || exit 1; \
	[ -s $(ECO_SOURCES)/design.json ] && [ "$$(cat $(ECO_SOURCES)/inputs.sha256 2> /dev/null)" = "$$hash" ] || \
	    { echo "$(ECO_SOURCES) is missing or stale: run make eco-sources first"; exit 1; }

# A missing patch stops the hash above. design.json is written last, so a
# failed patch leaves no target behind.
$(ECO_SOURCES)/design.json: $(ECO_INPUT_HASH)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES)/model/__pycache__

	@for patch in $(ECO_PATCHES); do \
	    echo "patch -p1 --fuzz=0 < $$patch"; \
	    patch -d $(ECO_SOURCES) -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch < /dev/null || \
	        { echo "$$patch: does not apply to the frozen files"; exit 1; }; \
	done

	cd $(ECO_SOURCES) && python3 model/make_cases.py > $(CURDIR)/$(ECO_CASES_LOG) && \
	    python3 model/make_extra_cases.py >> $(CURDIR)/$(ECO_CASES_LOG)
	@grep '^total:' $(ECO_CASES_LOG)

	python3 -c 'import json, os, sys; \
	    folder = sys.argv[1] + "/"; design = json.load(open("design.json")); bench = design["bench"]; \
	    design.update(files=[folder + name for name in design["files"]], inc=[folder + name for name in design["inc"]], \
	                  model=folder + design["model"]); \
	    bench.update({key: [folder + name for name in bench[key]] for key in ("files", "inc", "data")}); \
	    missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(name)]; \
	    missing += [name for name in bench["data"] if not os.path.isdir(name)]; \
	    sys.exit("missing in the copy: " + " ".join(missing)) if missing else None; \
	    json.dump(design, open(folder + "design.json", "w"), indent=2)' $(ECO_SOURCES)
	cp $(ECO_INPUT_HASH) $(ECO_SOURCES)/inputs.sha256

# ----------------------------------------------------------------------------
# Patched synthesis
# ----------------------------------------------------------------------------

# The release's synthesis settings, on the patched RTL. Equivalence reads
# this netlist.
ECO_SYNTH_WORK    := $(FLOW_WORK)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_WORK)/results/asap7/auriga_ubd/base/1_2_yosys.v

eco-synth: eco-sources
	$(ORFS) WORK_HOME=$(ECO_SYNTH_WORK) VERILOG_FILES="$$(python3 -c 'import json; \
	    print(" ".join("$(CURDIR)/" + name for name in json.load(open("$(ECO_SOURCES)/design.json"))["files"]))')" synth
	test -s $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

ECO_SIGNOFF := signoff/auriga_ubd_eco.toml

eco-signoff: eco-sources-current
	signoff run $(ECO_SIGNOFF) -D run=$(RUN) -j $(NUM_CORES)

# The patched design and bench, which need no layout; CI runs them.
eco-bench-signoff: eco-sources
	signoff run $(ECO_SIGNOFF) --only design,bench --out build/eco/signoff_bench -j 2

CI_CHECKS += eco-bench-signoff

# One step after another, since each reads what the one before wrote. The
# layout step (eco/layout.mk) ends with fill, routing and the final views.
eco-functional:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-signoff
