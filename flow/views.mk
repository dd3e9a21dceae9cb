# spd_engine: make views builds the hand-off's Liberty, LEF, SDC, SPEF and timing with their check (flow/handoff.mk)
.PHONY: views
views: handoff-views
