# ------------------------------------------------------------------
# model.mk    reference model self-test, vectors and protocol models
# ------------------------------------------------------------------

MODEL_BUILD ?= build/model

.PHONY: model model-selftest model-cases

# ---- protocol models, outside CI ---------------------------------
# Needs rumur and a C compiler. Every run uses 4 threads and at most
# 5 minutes, and the whole target takes about 15 minutes.
model:
	python3 model/run_models.py --build $(MODEL_BUILD)

# ---- reference model ---------------------------------------------
model-selftest:
	python3 -m model.test_model

model-cases:
	python3 tests/gen_cases.py
