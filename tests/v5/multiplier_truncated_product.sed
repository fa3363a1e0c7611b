# The product divided by 2^39, which rounds toward zero, in place of its upper
# bits, which round down. A negative product with low bits set comes out one
# high.
s/^    product_part <= product\[91:39\];$/    product_part <= 53'(product \/ 94'sd549755813888);/
