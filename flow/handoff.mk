# Hand-off views of both levels
