# CLOCK PICTURE
# The core clock's trunk and H-tree over the top's final floorplan. The
# picture is drawn at the top's level whatever LEVEL is, and is redrawn on
# every call, since the DEF's own rule would start the top's flow.
CLOCK_IMAGE = $(ROOT)/doc/images/dfea_top_clock.png
CLOCK_IMAGE_DEF ?= $(ROOT)/$(BUILD_DIR)/dfea_top/final/dfea_top.def
CLOCK_IMAGE_WIDTH = 1600

.PHONY: clock-image
clock-image:
	$(MAKE) --no-print-directory LEVEL=dfea_top $(CLOCK_IMAGE)

$(CLOCK_IMAGE): FORCE
	test -f $(CLOCK_IMAGE_DEF) || { echo "clock image: no DEF at $(CLOCK_IMAGE_DEF)"; exit 1; }
	$(FLOW) vars > /dev/null
	mkdir -p $(@D)
	rm -f $@.new
	. $(FLOW_VARS) && QT_QPA_PLATFORM=offscreen \
	  $(PYTHON_EXE) $(ROOT)/scripts/clock_image.py $(CLOCK_IMAGE_DEF) $@.new $(CLOCK_IMAGE_WIDTH)
	mv $@.new $@

# LAYOUT PICTURES
# The pictures of both levels' final GDS, for the README and the plan.
.PHONY: layout-images
layout-images:
	$(MAKE) --no-print-directory LEVEL=dfea_part image
	$(MAKE) --no-print-directory LEVEL=dfea_top image
	cp $(ROOT)/$(BUILD_DIR)/dfea_part/final/dfea_part.png $(ROOT)/doc/images/dfea_part.png
	cp $(ROOT)/$(BUILD_DIR)/dfea_top/final/dfea_top.png $(ROOT)/doc/images/dfea_top.png
