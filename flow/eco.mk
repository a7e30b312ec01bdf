# ECO revisions of svc: the patches in eco/ on a copy of the frozen sources, and the routed
# databases of release 1.0 changed to match

ECO_PATCHES = eco/refuse_zero_step.patch eco/bench.patch
ECO_SOURCE_DIR = build/eco/src
ECO_SOURCES = $(RTL) model/svc_model.sv $(sort $(wildcard tb/*.sv tb/*.svh))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(RTL))
ECO_STAMP = $(ECO_SOURCE_DIR)/patched.sha256

.PHONY: eco-sources

$(eval $(call content_stamp,eco_sources,$(ECO_SOURCES) $(ECO_PATCHES),))

# Copy the frozen RTL, model and bench, and apply the patches in order
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(STAMPS)/eco_sources.sha256
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl model tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	cp -f $< $@
