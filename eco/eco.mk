# Release 1.3: the step limit as a field of the configuration packet, made as an ECO on release 1.2
# The sources of release 1.2 stay as they are. The build copies them, applies the patches in eco/ and
# builds the copy like the project itself, in a build folder of its own.

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_BUILD      = $(realpath $(BUILD))/eco/build
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
eco_copied    := Makefile design.json rtl tb model tests tools constraints scripts flow signoff

.PHONY: eco-src eco-synth eco-help

eco-help:
	@echo "make eco-src          $(ECO_SRC): the sources with the patches of eco/ applied"
	@echo "make eco-synth        synthesis of the patched RTL in $(ECO_DIR)/build/synth"

$(ECO_DIR)/src.sha256: FORCE
	$(call write_stamp,{ find $(eco_copied) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); })

$(ECO_SRC)/.patched: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/build
	tar cf - $(eco_copied) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/.patched

eco-synth: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) synth
