# Reservation protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=2 MODEL_TIMEOUT=300 sh model/check.sh

.PHONY: model model-messages model-wheel xcheck

model: model-messages model-wheel

# Message model, then the specification's own field rules and two faulty
# schedulers, each of which must show an error
model-messages:
	$(MODEL_CHECK) model/rsv_messages.m messages pass
	$(MODEL_CHECK) model/rsv_messages.m messages_early_saturates fail 's/^  EARLY_HOLD: true;/  EARLY_HOLD: false;/'
	$(MODEL_CHECK) model/rsv_messages.m messages_space_saturates fail 's/^  SPACE_MAX: 12;/  SPACE_MAX: 5;/'
	$(MODEL_CHECK) model/rsv_messages.m messages_prev_stops_early fail 's/^  PREV_AGE: 12;/  PREV_AGE: 3;/'
	$(MODEL_CHECK) model/rsv_messages.m messages_wait_bound fail 's/^  WAIT_MAX: 6;/  WAIT_MAX: 5;/'
	$(MODEL_CHECK) model/rsv_messages.m messages_no_search fail 's/^  MUTANT: 0;/  MUTANT: 1;/'
	$(MODEL_CHECK) model/rsv_messages.m messages_no_record fail 's/^  MUTANT: 0;/  MUTANT: 2;/'

model-wheel:
	$(MODEL_CHECK) model/rsv_wheel.m wheel pass
	$(MODEL_CHECK) model/rsv_wheel.m wheel_wait_bound fail 's/^  WAIT_MAX: 6;/  WAIT_MAX: 5;/'
	$(MODEL_CHECK) model/rsv_wheel.m wheel_late_tap fail 's/^  MUTANT: 0;/  MUTANT: 1;/'

# Four-state check of the top after reset. SIMULATE is the simulator command
# from the tools make include.
xcheck:
	SIMULATE="$(SIMULATE)" sh tests/xcheck/run.sh
