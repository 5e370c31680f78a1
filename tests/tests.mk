.PHONY: four-state four-state-fails

four-state:
	scripts/four_state.sh

# The check must refuse an output forced unknown.
four-state-fails:
	! FOUR_STATE_DIR=build/four_state_fails scripts/four_state.sh +force_x
	grep -q "FOUR-STATE FAIL: sync_out is x" build/four_state_fails/run.log
