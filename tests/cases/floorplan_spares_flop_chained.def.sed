# One spare flop takes the place of the first flop in the nets on its chain:
# its scan input leaves the cluster's tie-low net for the chain's net, and
# that flop's scan input is left open.
/^ *- spare_sdfh_[0-9]*_[0-9]* /{h;s/^ *- \([^ ]*\) .*/\1/;x}
0,/( [^ ]* SI )/{/( [^ ]* SI )/{G;s/( [^ ]* SI )\(.*\)\n\(.*\)$/( \2 SI )\1/;b}}
/( spare_sdfh_[0-9]*_[0-9]* SI )/{G;s/ ( \([^ ]*\) SI )\(.*\)\n\1$/\2/;s/\n.*$//}
