DESIGN_TOP := gallatin_tu
BUILD := build
SHELL := /bin/bash
export TMPDIR := /tmp

include flow/settings.mk

.PHONY: all FORCE
.DELETE_ON_ERROR:

all: synth

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds the sha256 of each input file and the value of each
# setting that it reads, and is rewritten only when that text differs, so
# the stamp's date moves only with a change of content.
# $(call content_stamp,FILES,VARIABLE NAMES)
content_stamp = @mkdir -p $(@D); \
	{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages in flow order, since each names the outputs of the one before
include mk/synth.mk mk/pnr.mk mk/model.mk mk/ci.mk mk/checks.mk
