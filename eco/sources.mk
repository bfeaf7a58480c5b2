# ============================================================================
# sources.mk : patched sources and model tests of ECO 1
# ============================================================================

PYTHON ?= python3

ECO_SOURCES_MK := $(lastword $(MAKEFILE_LIST))
ECO_PATCH      := eco/eco1.patch
ECO_BUILD      := build/eco
ECO_SRC        := $(ECO_BUILD)/src
ECO_FOLDERS    := rtl tb model tests doc
ECO_INPUTS     := design.json $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*')
ECO_STAMP      := $(ECO_SRC)/.patched
ECO_VENV       := $(or $(VENV),build/venv)

.PHONY: eco-sources eco-model-test

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco-sources: $(ECO_BUILD)/design.json

# A fresh copy every time, so that a hunk never meets a file patched before.
# Fuzz is refused as well as rejects.
$(ECO_STAMP): $(ECO_PATCH) $(ECO_INPUTS) $(ECO_SOURCES_MK)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R design.json $(ECO_FOLDERS) $(ECO_SRC)/
	find $(ECO_SRC) -depth -type d -name __pycache__ -exec rm -rf {} +
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -i $(abspath $(ECO_PATCH))
	touch $@

# ----------------------------------------------------------------------------
# Design description of the patched copy
# ----------------------------------------------------------------------------

# Every path into a copied folder moves to the copy. Paths into constraints/
# and flow/ stay, since those folders are not copied.
define ECO_DESIGN_PATHS
import json, os, sys
source, prefix, folders = sys.argv[1], sys.argv[2], sys.argv[3:]

def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in folders and os.path.exists(os.path.join(prefix, value)):
        return prefix + "/" + value
    return value

json.dump(moved(json.load(open(source))), sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_PATHS

$(ECO_BUILD)/design.json: $(ECO_STAMP)
	$(PYTHON) -c "$$ECO_DESIGN_PATHS" $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_FOLDERS) > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

eco-model-test: eco-sources $(ECO_VENV)/bin/pytest
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(abspath $(ECO_VENV))/bin/python -m pytest -q \
	  -p no:cacheprovider tests/model
