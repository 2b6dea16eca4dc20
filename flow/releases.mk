# RELEASES 1.0 TO 1.2
# Releases 1.0, 1.1 and 1.2 are rebuilt from the commit of release 1.2: the
# tree is exported with git archive into the build folder and built there by
# its own make, apart from this checkout's variables. Its final DEF hashes
# must equal the release record's.
RELEASE_12_COMMIT = ac90856
RELEASE_12_HASHES = b85d5270eabe 33938a25370c 6cd873f8468d
RELEASE_12_DIR = $(BUILD)/release-1.2
RELEASE_12_DEF = $(RELEASE_12_DIR)/build/eco2/flow/final.def
RELEASE_12_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u CORE_PERIOD $(MAKE) --no-print-directory -C $(RELEASE_12_DIR)

.PHONY: release-1.2-tree release-1.2-def release-1.2

release-1.2-tree:
	@if [ "$$(cat $(RELEASE_12_DIR)/.commit 2>/dev/null)" != "$$(git rev-parse $(RELEASE_12_COMMIT))" ]; then \
	    rm -rf $(RELEASE_12_DIR) && mkdir -p $(RELEASE_12_DIR) \
	    && git archive $(RELEASE_12_COMMIT) | tar -x -C $(RELEASE_12_DIR) \
	    && git rev-parse $(RELEASE_12_COMMIT) > $(RELEASE_12_DIR)/.commit \
	    && echo "release-1.2: exported $(RELEASE_12_COMMIT) to $(RELEASE_12_DIR)"; \
	else \
	    echo "release-1.2: $(RELEASE_12_DIR) holds $(RELEASE_12_COMMIT)"; \
	fi

RELEASE_12_DEFS = $(addprefix $(RELEASE_12_DIR)/build/,flow/final.def eco/flow/final.def eco2/flow/final.def)

# The 1.0 to 1.2 layouts alone, through their layout targets without
# sign-off: the start of the 1.2 GHz grade's pin-place check
release-1.2-def: release-1.2-tree
	@$(RELEASE_12_MAKE) eco2 > $(RELEASE_12_DIR).log 2>&1 || { tail -20 $(RELEASE_12_DIR).log; exit 1; }
	@hashes=""; \
	for def in $(RELEASE_12_DEFS); do \
	    hash=$$(sha256sum $$def | cut -c1-12) || exit 1; \
	    echo "release-1.2: DEF hash $$hash $$def"; hashes="$$hashes $$hash"; \
	done; \
	if [ "$${hashes# }" = "$(RELEASE_12_HASHES)" ]; then \
	    echo "release-1.2: DEF hashes equal the release record's"; \
	else \
	    echo "release-1.2: DEF hashes differ from the release record's ($(RELEASE_12_HASHES))"; exit 1; \
	fi

# The whole release 1.2 sign-off of that tree, then its three DEF hashes
# against the release record's
release-1.2: release-1.2-tree
	@$(RELEASE_12_MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(RELEASE_12_DIR).signoff.log 2>&1; status=$$?; \
	grep -E '^(1\.2 sign-off|eco2-|DEF hash)' $(RELEASE_12_DIR).signoff.log; \
	hashes=$$(grep '^DEF hash' $(RELEASE_12_DIR).signoff.log | awk '{print $$3}' | tr '\n' ' ' | sed 's/ $$//'); \
	if [ "$$hashes" = "$(RELEASE_12_HASHES)" ]; then \
	    echo "release-1.2: DEF hashes equal the release record's ($(RELEASE_12_HASHES))"; \
	else \
	    echo "release-1.2: DEF hashes '$$hashes' differ from the release record's ($(RELEASE_12_HASHES))"; status=1; \
	fi; \
	exit $$status

# RELEASE 2.0
# Release 2.0 is rebuilt from its commit in the same way. Its own make finds
# the 1.2 tree of this build folder (rebuilt from ac90856 and checked by its
# three hashes above) in place of a second copy, and reads this checkout's
# history for its exports.
RELEASE_20_COMMIT = 56631ed
RELEASE_20_HASH = 1e994536bc95
RELEASE_20_DIR = $(BUILD)/release-2.0
RELEASE_20_DEF = $(RELEASE_20_DIR)/build/flow/final.def
RELEASE_20_MAKE = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u CORE_PERIOD GIT_DIR=$(abspath .git) \
    $(MAKE) --no-print-directory -C $(RELEASE_20_DIR)

.PHONY: release-2.0-tree release-2.0-def release-2.0

release-2.0-tree: release-1.2-def
	@if [ "$$(cat $(RELEASE_20_DIR)/.commit 2>/dev/null)" != "$$(git rev-parse $(RELEASE_20_COMMIT))" ]; then \
	    rm -rf $(RELEASE_20_DIR) && mkdir -p $(RELEASE_20_DIR)/build \
	    && git archive $(RELEASE_20_COMMIT) | tar -x -C $(RELEASE_20_DIR) \
	    && git rev-parse $(RELEASE_20_COMMIT) > $(RELEASE_20_DIR)/.commit \
	    && echo "release-2.0: exported $(RELEASE_20_COMMIT) to $(RELEASE_20_DIR)"; \
	else \
	    echo "release-2.0: $(RELEASE_20_DIR) holds $(RELEASE_20_COMMIT)"; \
	fi
	@ln -sfn $(abspath $(RELEASE_12_DIR)) $(RELEASE_20_DIR)/build/release-1.2

# The 2.0 layout alone, through its layout targets without sign-off
release-2.0-def: release-2.0-tree
	@$(RELEASE_20_MAKE) final > $(RELEASE_20_DIR).log 2>&1 || { tail -20 $(RELEASE_20_DIR).log; exit 1; }
	@hash=$$(sha256sum $(RELEASE_20_DEF) | cut -c1-12) || exit 1; \
	echo "release-2.0: DEF hash $$hash $(RELEASE_20_DEF)"; \
	if [ "$$hash" = "$(RELEASE_20_HASH)" ]; then \
	    echo "release-2.0: DEF hash equals the release record's"; \
	else \
	    echo "release-2.0: DEF hash differs from the release record's ($(RELEASE_20_HASH))"; exit 1; \
	fi

# The whole release 2.0 sign-off of that tree (both grades and its own
# checks), then its DEF hash against the release record's
release-2.0: release-2.0-tree
	@$(RELEASE_20_MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(RELEASE_20_DIR).signoff.log 2>&1; status=$$?; \
	grep -E '^(sign-off |signoff|release-1\.2: DEF|[a-z-]*: (passed|FAILED))' $(RELEASE_20_DIR).signoff.log; \
	hash=$$(sha256sum $(RELEASE_20_DEF) 2>/dev/null | cut -c1-12); \
	if [ "$$hash" = "$(RELEASE_20_HASH)" ]; then \
	    echo "release-2.0: DEF hash equals the release record's ($(RELEASE_20_HASH))"; \
	else \
	    echo "release-2.0: DEF hash '$$hash' differs from the release record's ($(RELEASE_20_HASH))"; status=1; \
	fi; \
	exit $$status

# RELEASES 1.0 AND 1.1 IN THE POWER WINDOW
# Power and drop of the 1.0 and 1.1 layouts in the window of full-rate
# traffic, at 943 ps, with both bump readings: four runs of power and drop
# alone, side by side, in the 1.2 tree with its own bench.
.PHONY: release-1.x-window
RELEASE_1X_WINDOW = 1.0:flow 1.1:eco/flow

release-1.x-window: release-1.2-def
	@cp flow/release_1x_window.toml $(RELEASE_12_DIR)/signoff/window.toml
	@mkdir -p $(BUILD)/signoff
	@for pair in $(RELEASE_1X_WINDOW); do \
	    release=$${pair%:*}; layout=$(abspath $(RELEASE_12_DIR))/build/$${pair#*:}; \
	    for reading in "" _checkerboard; do \
	        out=$(abspath $(BUILD))/signoff/window_$$release$$reading; \
	        (cd $(RELEASE_12_DIR) && signoff run signoff/window.toml --only power,ir -j 3 \
	            -D layout_dir=$$layout -D bump_reading=$$reading --out $$out > $$out.log 2>&1) & \
	    done; \
	done; \
	wait; \
	status=0; \
	for pair in $(RELEASE_1X_WINDOW); do \
	    for reading in "" _checkerboard; do \
	        log=$(BUILD)/signoff/window_$${pair%:*}$$reading.log; \
	        echo "release $${pair%:*}$${reading:+, checkerboard reading}:"; grep -E '^(PASS|FAIL|SIGNOFF)' $$log | tail -3; \
	        grep -q '^SIGNOFF' $$log || status=1; \
	    done; \
	done; \
	exit $$status
