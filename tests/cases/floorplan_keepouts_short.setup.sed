# The plan asks for a 9 um keep-out on the pin side of every fakeram_256x64, deeper than the one drawn.
/^ *fakeram_256x64 {/ s/{[0-9.]* /{9.0 /
