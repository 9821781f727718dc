# Murphi protocol models, run outside CI

MODEL_BUILD := build/model

.PHONY: model
model:
	model/murphi/run_models.sh $(MODEL_BUILD)
