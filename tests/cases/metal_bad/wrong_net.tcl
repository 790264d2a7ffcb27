# Expect the wrong driver behind a tapped net
metal_expect [metal_net _44120_ Y] _44120_ C _44106_ AND2x2
