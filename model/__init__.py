# wakerobin-eq reference model
