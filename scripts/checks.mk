# rdoq project checks
