# The first fakeram_256x64 is turned by 90 degrees, so its pins face south.
0,/ fakeram_256x64 + / s/\( fakeram_256x64 + [A-Z]* ( [0-9-]* [0-9-]* )\) [NSEWF]* /\1 W /
