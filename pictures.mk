# PICTURES
# The document pictures are drawn from the routed top at 0.25 um a pixel, the
# scripts' default, which gives about 825 x 1200 pixels with the margin around the die.
.PHONY: picture-top-floorplan picture-top-supply picture-eco
PICTURE_TOP_BUILD ?= $(TOP)

picture-top-floorplan: $(PICTURE_TOP_BUILD)/final.odb
	env PICTURE_LEVEL=hsr_top BUILD_DIR=$(PICTURE_TOP_BUILD) PICTURE_VIEW=floorplan PICTURE_DEF=$(PICTURE_TOP_BUILD)/final.def \
	    PICTURE_PNG=doc/pictures/hsr_top$(SUFFIX)_floorplan.png $(VIEW_CMD) scripts/picture_floorplan.tcl

# The placed bank's macros and cells, for the derivative's floorplan.
.PHONY: picture-bank-macros
picture-bank-macros: $(BANK)/place.odb
	env PICTURE_LEVEL=hsr_bank PICTURE_DEF=$(BANK)/place.def PICTURE_PNG=doc/pictures/hsr_bank$(SUFFIX)_macros.png PICTURE_RESOLUTION=0.2 \
	    $(VIEW_CMD) scripts/picture.tcl

picture-top-supply: $(PICTURE_TOP_BUILD)/final.odb
	env PICTURE_LEVEL=hsr_top BUILD_DIR=$(PICTURE_TOP_BUILD) PICTURE_VIEW=supply PICTURE_DEF=$(PICTURE_TOP_BUILD)/final.def \
	    PICTURE_PNG=doc/pictures/hsr_top_supply.png $(VIEW_CMD) scripts/picture_floorplan.tcl

# An ECO's cells and nets are named in PICTURE_INSTANCES and PICTURE_NETS, space
# separated and as the DEF writes them, and PICTURE_AREA (x0 y0 x1 y1 in um) can
# replace the window around them. The names are passed unexpanded, because a flop's
# name holds a $ that make would take for a variable. The bank's views are read from
# the DEF's own folder, as the ECO's folder keeps a copy.
PICTURE_ECO_DEF ?= $(TOP)/final.def
PICTURE_ECO_PNG ?= $(PICTURE_ECO_DEF:.def=.eco.png)

picture-eco:
	env PICTURE_LEVEL=hsr_top BUILD_DIR=$(patsubst %/,%,$(dir $(PICTURE_ECO_DEF))) PICTURE_DEF=$(PICTURE_ECO_DEF) \
	    PICTURE_PNG=$(PICTURE_ECO_PNG) PICTURE_INSTANCES='$(value PICTURE_INSTANCES)' \
	    PICTURE_NETS='$(value PICTURE_NETS)' $(VIEW_CMD) scripts/picture_eco.tcl

# The routed bank with its 24 register file clock gates highlighted beside their macros.
.PHONY: picture-bank-gates
picture-bank-gates: $(BANK)/final.odb
	env PICTURE_LEVEL=hsr_bank BUILD_DIR=$(BANK) PICTURE_DEF=$(BANK)/final.def PICTURE_PNG=doc/pictures/hsr_bank_gates.png \
	    PICTURE_AREA="0 0 78.786 137.7" \
	    PICTURE_INSTANCES="$$(awk '$$1 == "-" && $$3 ~ /^ICGx8DC_/ { print $$2 }' $(BANK)/final.def | tr '\n' ' ')" \
	    $(VIEW_CMD) scripts/picture_eco.tcl

# Each routed level's spare groups highlighted over its whole die, which the wide
# margin reaches, for a look at the grid before a metal fix.
.PHONY: picture-bank-spares picture-top-spares
spare_instances = $$(awk '/^COMPONENTS/,/^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /^spare_/) print $$2 }' $(1) | tr '\n' ' ')

picture-bank-spares: $(BANK)/final.odb
	env PICTURE_LEVEL=hsr_bank BUILD_DIR=$(BANK) PICTURE_DEF=$(BANK)/final.def PICTURE_PNG=$(BANK)/spares.png \
	    PICTURE_MARGIN=1000 PICTURE_INSTANCES="$(call spare_instances,$(BANK)/final.def)" $(VIEW_CMD) scripts/picture_eco.tcl

picture-top-spares: $(PICTURE_TOP_BUILD)/final.odb
	env PICTURE_LEVEL=hsr_top BUILD_DIR=$(PICTURE_TOP_BUILD) PICTURE_DEF=$(PICTURE_TOP_BUILD)/final.def \
	    PICTURE_PNG=$(PICTURE_TOP_BUILD)/spares.png PICTURE_MARGIN=1000 \
	    PICTURE_INSTANCES="$(call spare_instances,$(PICTURE_TOP_BUILD)/final.def)" $(VIEW_CMD) scripts/picture_eco.tcl
