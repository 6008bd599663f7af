# benches and faults of the derivative dsce_1k
