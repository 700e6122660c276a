# RELEASE 1.1 SOURCES
# The RTL and bench of release 1.1 are those of 1.0 with the patches in eco/
# applied, in a copy under build/eco/source. The files of 1.0 stay as they
# are, so that make still rebuilds the 1.0 layouts from them.
ECO = $(ROOT)/$(BUILD_DIR)/eco
ECO_SOURCE = $(ECO)/source
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_ORIGINALS = $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/model/*.sv $(ROOT)/model/*.c))

.PHONY: eco-source

eco-source: $(ECO)/stamps/source.sha

$(ECO)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_ORIGINALS) $(ECO_PATCHES))
	@if [ ! -d $(ECO_SOURCE) ] || [ $@ -nt $(ECO_SOURCE) ]; then \
	  rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new && \
	  cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCE).new/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done && \
	  rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "eco-source: $(notdir $(ECO_PATCHES)) applied"; \
	fi
