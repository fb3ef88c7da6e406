# Hand-off views in the layout tool

VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 900

# Layout script flow/$(1).tcl with its settings in the environment, logged
# to $(VIEWS_DIR)/$(2).log. A constraint that matches nothing stops the
# script, and one that the timer drops fails the view.
run_views = THREADS=$(VIEWS_THREADS) timeout $(VIEWS_TIMEOUT) $(LAYOUT) -exit -no_init -no_splash \
	-threads $(VIEWS_THREADS) flow/$(1).tcl 2>&1 | tee $(VIEWS_DIR)/$(2).log | $(progress) \
	&& if grep -q '^\[WARNING STA-[0-9]*\] .* is dropped:' $(VIEWS_DIR)/$(2).log; then \
		grep '^\[WARNING STA-[0-9]*\] .* is dropped:' $(VIEWS_DIR)/$(2).log | cut -c1-200; \
		echo "views: constraints were dropped in $(2)"; exit 1; fi
