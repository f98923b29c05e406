../tests/cases/vectors