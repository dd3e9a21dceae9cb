# Hand-off views alone
.PHONY: views
views: handoff-views
