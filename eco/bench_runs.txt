# Bench runs of the halted-series ECO revision, one run's plusargs a line
+test=workload +halted_series
+test=halted_rate +halted_series
+test=halt_lists +halted_series
+test=halt_flags +halted_series
+test=halt_traffic +halted_series
+test=halt_random +halted_series +seed=1
+test=random_dest +halted_series
+test=walk_pause +halted_series
+test=core_reset +halted_series
+test=reset_host +halted_series
+test=registers +halted_series
+test=scaler +halted_series
