# METAL-ONLY CHANGE
# The metal-only change's patches apply on top of the late change's patched copy.

METAL_SOURCES := build/metal/src

.PHONY: metal-src
metal-src: eco-src
	eco/metal/sources.sh $(ECO_SOURCES) $(METAL_SOURCES)
