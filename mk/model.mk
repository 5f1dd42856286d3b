# protocol models, outside ci; the variants with a forwarding source or the
# skid left out must fail
.PHONY: model
model:
	bash model/murphi/run_models.sh build/model
