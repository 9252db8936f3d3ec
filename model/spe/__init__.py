# Bit-accurate reference model of the subspace projection estimator
