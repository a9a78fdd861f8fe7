#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

static float to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint32_t flush_subnormal(uint32_t bits)
{
    if ((bits & 0x7f800000u) == 0)
        return bits & 0x80000000u;
    return bits;
}

static int is_nan(uint32_t bits)
{
    return (bits & 0x7f800000u) == 0x7f800000u && (bits & 0x007fffffu) != 0;
}

uint32_t fp32_reference_canonical(uint32_t value)
{
    if (is_nan(value))
        return 0x7fc00000u;
    return flush_subnormal(value);
}

uint32_t fp32_reference_add(uint32_t augend, uint32_t addend)
{
    uint32_t result = to_bits(to_float(flush_subnormal(augend)) + to_float(flush_subnormal(addend)));
    if (is_nan(result))
        return 0x7fc00000u;
    return flush_subnormal(result);
}

#ifdef __cplusplus
}
#endif
