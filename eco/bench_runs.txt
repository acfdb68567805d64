# Bench runs of the halted-series ECO revision, one run's plusargs a line
+test=workload +halted_series
