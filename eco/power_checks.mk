# ----------------------------------------------------------------------
# power_checks.mk  Release 1.2 tile against the 1.0 tile
# ----------------------------------------------------------------------

TLP_CHECKS = $(TLP)/checks

# Flow corner of each sign-off corner checked
TLP_CHECK_CORNERS = SS FF
TLP_CHECK_VIEW_SS = slow
TLP_CHECK_VIEW_FF = fast

# The 1.0 tile's files are read as they stand and are no prerequisites,
# since a newer script or constraint file would otherwise write them
# again and move the reference under the comparison.
TLP_REFERENCE_ODB = $(TILE_RES)/6_final.odb

ARCS_REPORTS      = $(foreach corner,$(TLP_CHECK_CORNERS),$(TLP_CHECKS)/arcs_$(corner).rpt)
INSERTION_REPORTS = $(foreach corner,$(TLP_CHECK_CORNERS),$(TLP_CHECKS)/insertion_$(corner).rpt)
REFERENCE_REPORTS = $(foreach corner,$(TLP_CHECK_CORNERS),$(TLP_CHECKS)/reference_insertion_$(corner).rpt)

$(ARCS_REPORTS) $(INSERTION_REPORTS) $(REFERENCE_REPORTS): private LAYOUT_THREADS = $(VIEW_THREADS)

# A failing comparison of the views is kept for its reader, and runs
# again on every call. A failing insertion report is deleted, so that it
# runs again, and its log keeps the same lines.
.PRECIOUS: $(ARCS_REPORTS)

# ----------------------------------------------------------------------
# Timing views, arc by arc
# ----------------------------------------------------------------------

# The comparison takes seconds, so it runs on every call and never
# misses a new 1.0 view.
# $(call arcs_report,CORNER)
define arcs_report
$(TLP_CHECKS)/arcs_$(1).rpt: $(TLP_VIEWS)/quagga_tile_$(TLP_CHECK_VIEW_$(1)).lib scripts/compare_arcs.py FORCE
	@mkdir -p $(TLP_CHECKS)
	rm -f $$@
	python3 scripts/compare_arcs.py --corner $(1) $(TILE_VIEWS)/quagga_tile_$(TLP_CHECK_VIEW_$(1)).lib $$< > $$@ \
	    || { tail -n 20 $$@; exit 1; }
endef

$(foreach corner,$(TLP_CHECK_CORNERS),$(eval $(call arcs_report,$(corner))))

.PHONY: arcs-tile-lp
arcs-tile-lp: $(ARCS_REPORTS)
	@for report in $^; do \
	    echo "== $$report"; \
	    awk '/^Changes that cost the top/ { shown = 1 } shown && !/^ARCS / && shown++ <= 22' $$report; \
	    tail -n 1 $$report; \
	    tail -n 1 $$report | grep -q "^ARCS \(SAME\|CHANGED\)" || exit 1; \
	done

# The comparison must fail on the slow view with the arcs of one drain
# output taken out.
ARCS_BAD_CASE = tests/cases/arcs_drain_arcs_deleted.sed
ARCS_BAD_VIEW = $(TILE_VIEWS)/quagga_tile_slow.lib

.PHONY: arcs-tile-lp-bad-case
arcs-tile-lp-bad-case:
	@mkdir -p $(TLP_CHECKS)
	sed -f $(ARCS_BAD_CASE) $(ARCS_BAD_VIEW) > $(TLP_CHECKS)/arcs_bad_case.lib
	@if cmp -s $(ARCS_BAD_VIEW) $(TLP_CHECKS)/arcs_bad_case.lib; then \
	    echo "arcs: nothing taken out of the view"; exit 1; fi
	@if python3 scripts/compare_arcs.py $(ARCS_BAD_VIEW) $(TLP_CHECKS)/arcs_bad_case.lib \
	        > $(TLP_CHECKS)/arcs_bad_case.rpt; then \
	    tail -n 5 $(TLP_CHECKS)/arcs_bad_case.rpt; echo "arcs: the bad case passed"; exit 1; fi
	@grep "^  arc drain_data\[42\] from clk rising_edge late only in the first view" $(TLP_CHECKS)/arcs_bad_case.rpt
	@tail -n 1 $(TLP_CHECKS)/arcs_bad_case.rpt | grep "^ARCS FAIL"
	@echo "arcs: the bad case fails as it should"

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

# The 1.2 tile keeps the mean, earliest and latest clock arrival at its
# registers and at its SRAM within the tolerance of the 1.0 tile's, at
# which the top's tree was balanced.
INSERTION_TOLERANCE_PS ?= 5

tile_insertion_libs = $(strip $(call view_cells,$(1)) $(TILE_SRAM_LIB))

# $(call tile_insertion,CORNER,ODB,SPEF,REPORT,REFERENCE)
define tile_insertion
	@mkdir -p $(TLP_CHECKS)
	rm -f $(4)
	$(call timer_script,scripts/tile_insertion.tcl,$(basename $(4)).log,\
	    INSERTION_CORNER=$(1) INSERTION_LIBS="$(call tile_insertion_libs,$(1))" \
	    INSERTION_ODB=$(2) INSERTION_SPEF=$(3) INSERTION_SDC=$(TILE_SDC) INSERTION_REPORT=$(4) \
	    INSERTION_REFERENCE=$(5) INSERTION_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS))
endef

$(REFERENCE_REPORTS): $(TLP_CHECKS)/reference_insertion_%.rpt: $(TILE_VIEWS)/quagga_tile_%.spef scripts/tile_insertion.tcl \
                      $(TILE_SDC)
	$(call tile_insertion,$*,$(TLP_REFERENCE_ODB),$<,$@,)

$(INSERTION_REPORTS): $(TLP_CHECKS)/insertion_%.rpt: $(TLP_RES)/6_final.odb $(TLP_VIEWS)/quagga_tile_%.spef \
                      $(TLP_CHECKS)/reference_insertion_%.rpt scripts/tile_insertion.tcl $(TILE_SDC)
	$(call tile_insertion,$*,$<,$(word 2,$^),$@,$(word 3,$^))

.PHONY: insertion-tile-lp
insertion-tile-lp: $(INSERTION_REPORTS)
	@for report in $^; do \
	    echo "== $$report"; \
	    awk '/^reference/ { shown = 1 } shown' $$report; \
	    tail -n 1 $$report | grep -qx "INSERTION PASS" || exit 1; \
	done
