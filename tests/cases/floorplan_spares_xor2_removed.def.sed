# Every spare XOR2 is taken out, with its inputs on the tie nets.
/^ *- spare_xor2_[0-9]*_[0-9]* /d
s/ ( spare_xor2_[0-9]*_[0-9]* [AB] )//g
