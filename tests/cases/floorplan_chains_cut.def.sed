# The first scan input in the nets loses its connection, so that chain is cut.
0,/( [^ ]* SI )/ s/( [^ ]* SI )//
