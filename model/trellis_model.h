#ifndef TRELLIS_MODEL_H
#define TRELLIS_MODEL_H

#include <stdint.h>

/* SIZES */
#define TM_LANES 4
#define TM_POSITIONS 16
#define TM_PLANES 4
#define TM_BANDS 8
#define TM_CONTEXTS 3
#define TM_NODES 11
#define TM_TOKENS 12
#define TM_PROBS (TM_PLANES * TM_BANDS * TM_CONTEXTS * TM_NODES)
#define TM_BEATS 18
#define TM_ROW_BITS (TM_CONTEXTS * TM_TOKENS * 13)
#define TM_ROW_HEX ((TM_ROW_BITS + 3) / 4)

/* LIMITS */
#define TM_COST_MAX 0xffffffu
#define TM_TOKEN_COST_MAX 8191u
#define TM_LEVEL_MAX 2047u

/* TOKENS */
enum {
    TOKEN_EOB, TOKEN_ZERO, TOKEN_ONE, TOKEN_TWO, TOKEN_THREE, TOKEN_FOUR,
    TOKEN_CAT1, TOKEN_CAT2, TOKEN_CAT3, TOKEN_CAT4, TOKEN_CAT5, TOKEN_CAT6
};

typedef uint8_t tm_probs[TM_PLANES][TM_BANDS][TM_CONTEXTS][TM_NODES];
typedef uint16_t tm_rates[TM_PLANES][TM_BANDS][TM_CONTEXTS][TM_TOKENS];

struct tm_quant {
    uint16_t step[2];   /* DC, AC */
    uint16_t recip[2];
    uint16_t round[2];
    uint16_t mult;
    unsigned plane;
};

struct tm_block_result {
    uint32_t cost;
    unsigned eob;
    int level[TM_POSITIONS];
    uint16_t record[TM_POSITIONS];  /* survivor record by position */
};

struct tm_group {
    uint64_t beat[TM_BEATS];
};

struct tm_group_result {
    struct tm_block_result block[TM_LANES];
    uint64_t beat[TM_BEATS];
};

/* ARITHMETIC */
unsigned tm_band(unsigned position);
unsigned tm_token(unsigned level);
unsigned tm_extra_cost(unsigned level);
uint32_t tm_distortion(uint32_t magnitude, unsigned level, unsigned step, unsigned mult);
unsigned tm_rounded_level(uint32_t magnitude, unsigned recip, unsigned round);
unsigned tm_token_cost(const uint8_t prob[TM_NODES], unsigned token, int skip_eob);

/* RATE TABLE */
void tm_build_rates(tm_probs prob, tm_rates rate);
void tm_rate_row_hex(tm_rates rate, unsigned plane, unsigned band, char hex[TM_ROW_HEX + 1]);

/* SEARCH */
void tm_block(tm_rates rate, const struct tm_quant *quant, const int16_t coef[TM_POSITIONS],
              unsigned ctx, struct tm_block_result *result);
int tm_decode_record(uint16_t record, unsigned state);
void tm_group(tm_rates rate, const struct tm_group *group, struct tm_group_result *result);

#endif
