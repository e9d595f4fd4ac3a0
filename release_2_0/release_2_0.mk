# RELEASE 2.0
# The wide-line derivative: release 1.5's function with lines of up to 1024
# pixels on seven 512x64 line buffers, on an outline of its own. Its RTL and
# bench are release 1.5's with eco/release_2_0.patch and
# eco/release_2_0_bench.patch applied to a copy, and every stage builds
# under build/release_2_0.
WIDE_ROOT := build/release_2_0
WIDE_PATCH := eco/release_2_0.patch
WIDE_BENCH_PATCH := eco/release_2_0_bench.patch
WIDE_SRC := $(WIDE_ROOT)/src
WIDE_STAMP := $(WIDE_SRC)/applied.txt
WIDE_DESIGN := $(WIDE_ROOT)/design.json
WIDE_CONFIG := signoff/$(DESIGN_NAME)_wide.toml

.PHONY: wide-source

# SOURCES
# A patch that is still empty leaves its part as release 1.5 has it.
$(WIDE_STAMP) $(WIDE_DESIGN) &: $(WIDE_PATCH) $(WIDE_BENCH_PATCH) eco/design_copy.py $(METAL_STAMP)
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(WIDE_SRC)/
	test ! -s $(WIDE_PATCH) || patch -s -d $(WIDE_SRC) -p1 < $(WIDE_PATCH)
	test ! -s $(WIDE_BENCH_PATCH) || patch -s -d $(WIDE_SRC) -p1 < $(WIDE_BENCH_PATCH)
	$(PYTHON) eco/design_copy.py --design $(WIDE_SRC)/design.json --root $(WIDE_SRC) --out $(WIDE_DESIGN)
	sha256sum $(WIDE_PATCH) $(WIDE_BENCH_PATCH) > $(WIDE_STAMP)

wide-source: $(WIDE_STAMP)
