a0a9555876a12a4b70f2755a9fd00fdd12c804abc37d7175d4daf63b966c32ab  6_final.def
