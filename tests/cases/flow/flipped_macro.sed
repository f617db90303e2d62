# Turn the first stack macro from MY (FN in DEF) to R0 (N)
0,/stack.* FIXED ( [0-9]* [0-9]* ) FN ;/s/\(stack.* FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
