# ECO 1 PICTURE
# The changed cells and nets of ECO 1 are drawn over the die, against release 1.0's routed DEF.
ECO1_PICTURE_RELEASE_DEF ?= $(RELEASE_BUILD)/final.def
ECO1_PICTURE_DEF ?= $(ECO1_BUILD)/final.def
ECO1_PICTURE_PNG ?= doc/images/eco1.png

.PHONY: eco1-picture

eco1-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --release-def $(ECO1_PICTURE_RELEASE_DEF) --eco-def $(ECO1_PICTURE_DEF) \
	  --cone $(ECO1_BUILD)/cone.json --png $(ECO1_PICTURE_PNG) --target "make eco1-picture" \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
