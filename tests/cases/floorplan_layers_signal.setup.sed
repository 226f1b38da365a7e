# Signal routing is allowed up to M8.
s/^set signal_layers .*/set signal_layers M2-M8/
