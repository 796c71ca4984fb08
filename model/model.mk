# Murphi models of the DTU tracker (rumur), run outside CI
.PHONY: model

model:
	sh model/murphi/run.sh
