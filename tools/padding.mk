# The padding rule as a metal-only ECO on the routed layout, included by the
# top Makefile after tools.mk

PADDING_PATCH := padding_rule
PADDING_DIR := build/$(TOP)/padding

# The ECO machinery of the first base's stepping, on the layout of this
# checkout, in the padding rule's own folder
ECO_NAME ?= padding
ECO_PATCH ?= $(PADDING_PATCH)
RESPIN_DIR := build/$(TOP)/respin
include tools/respin_eco.mk
