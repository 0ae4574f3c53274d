# The padding rule as a metal-only ECO on the routed layout, included by the
# top Makefile after tools.mk

PADDING_PATCH := padding_rule
PADDING_DIR := build/$(TOP)/padding

# The ECO machinery of the first base's stepping, on the layout of this
# checkout, in the padding rule's own folder
ECO_NAME ?= padding
ECO_PATCH ?= $(PADDING_PATCH)

# The new compare's readers of either polarity take one gate after its
# last inputs, not a NOR and an inverter, at the cost of one more group
ECO_MAP_FLAGS ?= --direct-root

# The kept cut_fits leaves no net behind the cut, so the fault that drops a
# bit from such a net has nothing to act on
ECO_MAP_FAULTS ?= gate pins
RESPIN_DIR := build/$(TOP)/respin
include tools/respin_eco.mk
