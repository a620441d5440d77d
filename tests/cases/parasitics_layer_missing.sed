# Drops Metal3 from the platform's layer RC file: the parasitics fit must fail on the missing layer.
/-layer Metal3 /d
