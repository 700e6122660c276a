# Mutant 93 of the top: the saturation compare of the step up is stuck at 1, so no code ever steps up.
s/(code == '1) ? code : code + 1'b1/(1'b1) ? code : code + 1'b1/
