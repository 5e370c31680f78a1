.PHONY: four-state

four-state:
	scripts/four_state.sh
