# The slice's shifter input under another name, as after an unmatched rename in the RTL
s/\<shf_in_word\>/shf_in_wrd/g
