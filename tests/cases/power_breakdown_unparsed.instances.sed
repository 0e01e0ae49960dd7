# a row without its total
2000s/\t[^\t]*$//
