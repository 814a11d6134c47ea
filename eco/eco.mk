BUILD_ECO ?= build/zsm_eco
ECO_RTL_FILES = $(shell python3 -c "import json; print(*json.load(open('design_eco.json'))['files'])")

.PHONY: eco-rtl eco-lint

# revision zsm_eco from the base RTL and its patch
# The patched copy must match eco/rtl file for file, so that the patch and
# the revision's RTL cannot drift apart.
eco-rtl:
	rm -rf $(BUILD_ECO)/rtl $(BUILD_ECO)/expected
	mkdir -p $(BUILD_ECO)
	cp -r rtl $(BUILD_ECO)/rtl
	patch -p0 --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD_ECO) < eco/zsm_eco.patch
	cp -r rtl $(BUILD_ECO)/expected
	cp eco/rtl/* $(BUILD_ECO)/expected/
	diff -r $(BUILD_ECO)/expected $(BUILD_ECO)/rtl

# lint of the revision, as rtl-lint
eco-lint:
	test -n "$(ECO_RTL_FILES)"
	mkdir -p $(BUILD_ECO)/lint
	printf '`verilator_config\nlint_off -file "$(KIT_REF)/*"\nlint_off -file "tb/models/*"\n' \
		> $(BUILD_ECO)/lint/models.vlt
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module zsm \
		$(BUILD_ECO)/lint/models.vlt $(SIM_MODELS) $(ECO_RTL_FILES)
