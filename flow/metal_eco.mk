# Release 1.2 of svc: spare cells in the base layers of both ECO revisions, and a metal-only ECO
# that refuses a start with a ratio outside 16.0 to 64.0

# Patched sources of release 1.2
# The release 1.1 patches come first, so the copy is release 1.1's sources with the second change.
METAL_PATCHES = $(ECO_PATCHES) eco/refuse_ratio.patch eco/ratio_bench.patch
METAL_SOURCE_DIR = build/metal_eco/src
METAL_RTL = $(patsubst rtl/%,$(METAL_SOURCE_DIR)/rtl/%,$(ECO_FROZEN_RTL))
METAL_STAMP = $(METAL_SOURCE_DIR)/patched.sha256

.PHONY: metal-sources metal-synth

$(eval $(call content_stamp,metal_sources,$(ECO_SOURCES) $(METAL_PATCHES),))

# Copy the frozen RTL, model and bench, and apply the patches in order
metal-sources: $(METAL_STAMP)

$(METAL_STAMP): $(STAMPS)/metal_sources.sha256
	rm -rf $(METAL_SOURCE_DIR)
	mkdir -p $(METAL_SOURCE_DIR)
	cp -r rtl model tb $(METAL_SOURCE_DIR)/
	for patch in $(METAL_PATCHES); do \
	    echo "metal-eco: applying $$patch"; \
	    patch -d $(METAL_SOURCE_DIR) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	cp -f $< $@

# Synthesis of the release 1.2 RTL, the reference netlist of the metal-only ECO revisions
METAL = $(TOP)_metal
METAL_DIR = build/$(METAL)
METAL_SYNTH = $(METAL_DIR)/synth.v

metal-synth: metal-sources
	$(MAKE) BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" synth
