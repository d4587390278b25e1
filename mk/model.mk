# Protocol models, run outside CI

.PHONY: model
model:
	bash model/murphi/run.sh
