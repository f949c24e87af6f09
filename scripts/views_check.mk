# Hand-off views check
