# ============================================================================
# bump_placements.mk    Sign-off drop at placements of the bump array
# ============================================================================

# BUMP_CONFIG is a release's sign-off configuration and BUMP_DEF the DEF
# that its feed points were written from. The scratch configurations, feed
# points and runs go to BUMP_OUT. BUMP_LATTICE=10 runs every shift on a
# 10 um lattice over one rail's period (32 placements) in place of the
# configured one and its three half-pitch shifts, and BUMP_SHIFTS (X,Y ...)
# runs the configured placement and those shifts.
BUMP_CONFIG  ?=
BUMP_DEF     ?=
BUMP_OUT     ?= $(BUILD)/bump_placements/$(basename $(notdir $(BUMP_CONFIG)))
BUMP_JOBS    ?= 2
BUMP_SIDE    ?= 3
BUMP_LATTICE ?=
BUMP_SHIFTS  ?=

# A drop over the limit ends a run with exit 1 and is a result, so the
# runs' exit codes are not taken. The table fails on a run that left no
# drop of each rail.
.PHONY: bump-placements
bump-placements:
	$(if $(BUMP_CONFIG),,$(error bump-placements: BUMP_CONFIG names no configuration))
	$(if $(BUMP_DEF),,$(error bump-placements: BUMP_DEF names no DEF))
	python3 flow/bump_placements.py write --config $(BUMP_CONFIG) --def $(BUMP_DEF) --out $(BUMP_OUT) \
	  $(if $(BUMP_LATTICE),--lattice $(BUMP_LATTICE)) $(if $(BUMP_SHIFTS),--shifts $(BUMP_SHIFTS))
	@python3 flow/bump_placements.py list --out $(BUMP_OUT) | xargs -P $(BUMP_SIDE) -I {} bash -c '\
	    start=$$(date +%s); \
	    $(SIGNOFF) run $(BUMP_OUT)/{}.toml --only ir --out $(BUMP_OUT)/{} -j $(BUMP_JOBS) \
	      > $(BUMP_OUT)/{}.log 2>&1; \
	    status=$$?; \
	    echo "bump-placements: {} exit $$status in $$(( $$(date +%s) - start )) s, $$(tail -1 $(BUMP_OUT)/{}.log | cut -d " " -f 1-3)"'
	python3 flow/bump_placements.py table --out $(BUMP_OUT) | tee $(BUMP_OUT)/table.txt
