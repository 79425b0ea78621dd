model:
	mkdir -p build/murphi
	rumur --threads 4 --deadlock-detection stuck model/murphi/miss_fill.m --output build/murphi/miss_fill.c
	cc -O2 -mcx16 -o build/murphi/miss_fill build/murphi/miss_fill.c -lpthread
	build/murphi/miss_fill > build/murphi/miss_fill.log
	rumur --threads 4 --deadlock-detection off model/murphi/lookup_pipeline.m --output build/murphi/lookup_pipeline.c
	cc -O2 -mcx16 -o build/murphi/lookup_pipeline build/murphi/lookup_pipeline.c -lpthread
	build/murphi/lookup_pipeline > build/murphi/lookup_pipeline.log

mutant-proofs:
	python3 model/proofs/mutant_proofs.py build/mutant_proofs

.PHONY: model mutant-proofs
